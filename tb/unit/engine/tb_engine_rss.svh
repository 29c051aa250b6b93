// rss table right after reset, while it is loaded with its reset values

task automatic cfg_write_rss(int address, logic [31:0] value);
  @(negedge clk);
  cfg_addr = 8'(address >> 2);
  cfg_wdata = value;
  cfg_wr_rss = 1'b1;
  @(negedge clk);
  cfg_wr_rss = 1'b0;
endtask

task automatic cfg_read_rss(int address, output logic [31:0] value);
  @(negedge clk);
  cfg_addr = 8'(address >> 2);
  cfg_rd_rss = 1'b1;
  @(negedge clk);
  cfg_rd_rss = 1'b0;
  value = cfg_rdata_rss;
endtask

task automatic expect_rss(string what, int word, logic [31:0] expected);
  logic [31:0] value;
  cfg_read_rss(4 * word, value);
  checks++;
  if (value !== expected) begin
    $display("ERROR rss %s: word %0d reads %08h, expected %08h", what, word, value, expected);
    errors++;
  end
endtask

function automatic logic [31:0] rss_default(int word);
  return word % 2 == 1 ? 32'hfedc_ba98 : 32'h7654_3210;
endfunction

// a word written during the load keeps the written value, and words not yet
// loaded already read as their reset value
task automatic check_rss_load();
  cfg_write_rss(4 * 9, 32'ha5a5_5a5a);
  expect_rss("before the load", 12, rss_default(12));
  expect_rss("written during the load", 9, 32'ha5a5_5a5a);
  expect_rss("before the load", 15, rss_default(15));
  repeat (20) @(posedge clk);
  for (int w = 0; w < 16; w++)
    expect_rss("after the load", w, w == 9 ? 32'ha5a5_5a5a : rss_default(w));
  cfg_write_rss(4 * 9, rss_default(9));
endtask
