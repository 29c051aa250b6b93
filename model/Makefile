BUILD ?= ../build

# one spelling of the build folder, so that the dependency files written by one
# caller match the targets of another when build/ is a link
OUT := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/model
FLAGS := -O2 -std=c++17 -Wall -Wextra -Werror -Iinclude -MMD -MP

LIBRARY_SOURCES := $(wildcard src/*.cpp)
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:src/%.cpp=$(OUT)/obj/%.o)

.PHONY: all clean cases check test
all: $(OUT)/fs_model $(OUT)/fs_gen

$(OUT)/libfs_model.a: $(LIBRARY_OBJECTS)
	ar rcs $@ $^

$(OUT)/obj/%.o: src/%.cpp | $(OUT)/obj
	$(CXX) $(FLAGS) $(CXXFLAGS) -c $< -o $@

$(OUT)/obj/tool_%.o: tools/%.cpp | $(OUT)/obj
	$(CXX) $(FLAGS) $(CXXFLAGS) -c $< -o $@

$(OUT)/fs_model: $(OUT)/obj/tool_fs_model.o $(OUT)/libfs_model.a
	$(CXX) $(FLAGS) $(CXXFLAGS) $^ -o $@

$(OUT)/fs_gen: $(OUT)/obj/tool_fs_gen.o $(OUT)/libfs_model.a
	$(CXX) $(FLAGS) $(CXXFLAGS) $^ -o $@

$(OUT)/obj:
	mkdir -p $@

clean:
	rm -rf $(OUT)

-include $(wildcard $(OUT)/obj/*.d)

cases:
	BUILD=$(abspath $(BUILD)) ./gen_cases.sh

check: all
	BUILD=$(abspath $(BUILD)) ./check_cases.sh

$(OUT)/tests/engine_api: tests/engine_api.cpp $(OUT)/libfs_model.a
	mkdir -p $(@D)
	$(CXX) $(FLAGS) $(CXXFLAGS) $^ -o $@

test: $(OUT)/fs_model $(OUT)/tests/engine_api
	python3 tests/run.py --model $(OUT)/fs_model --api $(OUT)/tests/engine_api --work $(OUT)/tests
