`timescale 1ns / 1ps

module fs_mdio_phy #(
  parameter logic [4:0]  ADDRESS = 5'd1,
  // mdc rising edge to valid read data, at most 300 ns in clause 22
  parameter real         DELAY   = 300.0,
  parameter logic [15:0] ID1     = 16'h0022,
  parameter logic [15:0] ID2     = 16'h1620
) (
  input logic mdc,
  inout wire  mdio,
  input logic rst_n
);

  // clause 22 limits, ns
  localparam real MDC_PERIOD_MIN = 400.0;
  localparam real MDC_HIGH_MIN   = 160.0;
  localparam real MDC_LOW_MIN    = 160.0;
  localparam real SETUP_MIN      = 10.0;
  localparam real HOLD_MIN       = 10.0;
  localparam real DELAY_MAX      = 300.0;

  int    errors = 0;
  string error_log [$];
  int    frames = 0;
  int    reads_answered = 0;
  int    writes_taken = 0;
  int    last_preamble = 0;

  logic [15:0] registers [32];

  // line driver
  logic drive = 1'b0;
  logic value = 1'b0;

  assign mdio = drive ? value : 1'bz;

  task automatic fail(string what);
    errors++;
    error_log.push_back(what);
    $display("%t fs_mdio_phy %0d ERROR %s", $realtime, ADDRESS, what);
  endtask

  initial
    if (DELAY < 0.0 || DELAY > DELAY_MAX) $fatal(1, "fs_mdio_phy %0d: DELAY %0.1f ns is outside clause 22", ADDRESS, DELAY);

  // frame state. bit_index is the frame bit taken at the last mdc rise, with
  // the first start bit at 32 however long the preamble was, and -1 while the
  // phy hunts for a preamble
  int          bit_index = -1;
  int          ones = 0;
  logic [1:0]  opcode;
  logic [4:0]  phy_address, register_address;
  logic [15:0] data;
  bit          master_bit = 1'b0;
  int          epoch = 0;

  function automatic bit reading();
    return opcode == 2'b10;
  endfunction

  function automatic bit addressed();
    return phy_address == ADDRESS;
  endfunction

  // bit k of a frame is the master's while it hunts, up to the register
  // address, and through the data of a write
  function automatic bit master_owns(int k);
    return k <= 45 || (k <= 63 && !reading());
  endfunction

  task automatic reset_state();
    epoch++;
    drive = 1'b0;
    bit_index = -1;
    ones = 0;
    foreach (registers[r]) registers[r] = '0;
    registers[0] = 16'h1140;
    registers[1] = 16'h796d;
    registers[2] = ID1;
    registers[3] = ID2;
  endtask

  initial reset_state();

  always @(rst_n) if (!rst_n) reset_state();

  // the line holds the inverse of the bit until DELAY, the worst a sampler
  // can meet
  task automatic put(logic bit_value);
    int started = epoch;
    drive = 1'b1;
    value = DELAY > 0.0 ? ~bit_value : bit_value;
    #(DELAY);
    if (epoch == started) value = bit_value;
  endtask

  task automatic release_line();
    int started = epoch;
    #(DELAY);
    if (epoch == started) drive = 1'b0;
  endtask

  task automatic abandon(string what);
    fail(what);
    bit_index = -1;
    ones = 0;
  endtask

  // mdc timing
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime last_change = -1.0;

  always @(negedge mdc) begin
    if (rst_n && last_rise >= 0.0 && $realtime - last_rise < MDC_HIGH_MIN)
      fail($sformatf("mdc high for %0.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // setup and hold apply only to bits that the master drives
  always @(mdio) begin
    if (rst_n && master_bit && last_rise >= 0.0 && $realtime - last_rise < HOLD_MIN)
      fail($sformatf("mdio changed %0.1f ns after mdc rose", $realtime - last_rise));
    last_change = $realtime;
  end

  always @(posedge mdc) begin
    logic line;
    line = mdio;

    if (rst_n) begin
      if (last_rise >= 0.0 && $realtime - last_rise < MDC_PERIOD_MIN)
        fail($sformatf("mdc period of %0.1f ns", $realtime - last_rise));
      if (last_fall >= 0.0 && $realtime - last_fall < MDC_LOW_MIN)
        fail($sformatf("mdc low for %0.1f ns", $realtime - last_fall));
      if (master_owns(bit_index < 0 ? -1 : bit_index + 1) && last_change >= 0.0 &&
          $realtime - last_change < SETUP_MIN)
        fail($sformatf("mdio changed %0.1f ns before mdc rose", $realtime - last_change));
    end
    last_rise = $realtime;

    if (!rst_n) begin
      master_bit = 1'b0;
    end else if (bit_index < 0) begin
      master_bit = 1'b1;
      if (line) ones++;
      else if (ones < 32) abandon($sformatf("preamble of %0d ones", ones));
      else begin
        last_preamble = ones;
        bit_index = 32;
      end
    end else begin
      bit_index++;
      master_bit = master_owns(bit_index);

      // start, opcode and addresses
      if (bit_index == 33 && line != 1'b1) abandon("start bits 00");
      if (bit_index == 34) opcode[1] = line;
      if (bit_index == 35) begin
        opcode[0] = line;
        if (opcode != 2'b10 && opcode != 2'b01) abandon($sformatf("opcode %b", opcode));
      end
      if (bit_index >= 36 && bit_index <= 40) phy_address = {phy_address[3:0], line};
      if (bit_index >= 41 && bit_index <= 45) register_address = {register_address[3:0], line};

      // turnaround
      if (bit_index == 46 && line != 1'b1)
        fail(reading() ? "mdio low in the first turnaround bit of a read" : "write turnaround 0x");
      if (bit_index == 47 && !reading() && line != 1'b0) fail("write turnaround 11");

      // data
      if (bit_index >= 48 && bit_index <= 63 && !reading()) data = {data[14:0], line};
      if (bit_index == 63 && !reading() && addressed()) begin
        if (register_address > 3 || register_address == 0) registers[register_address] = data;
        writes_taken++;
      end

      // read answer, one bit after each rise from the second turnaround bit
      if (reading() && addressed() && bit_index >= 46 && bit_index <= 62) begin
        if (bit_index == 46) data = registers[register_address];
        fork put(bit_index == 46 ? 1'b0 : data[62 - bit_index]); join_none
      end
      if (reading() && addressed() && bit_index == 63) begin
        reads_answered++;
        fork release_line(); join_none
      end

      // idle bit, released by both sides
      if (bit_index == 64) begin
        if (line != 1'b1) fail("mdio low in the idle bit");
        frames++;
        bit_index = -1;
        ones = 0;
      end
    end
  end

endmodule
