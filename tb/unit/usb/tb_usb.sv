`timescale 1ns / 1ps

module tb_usb;

  logic core_clk = 0, rst_n = 1, usb_rst_n = 1;
  initial #1 {rst_n, usb_rst_n} = 2'b00;
  always #10 core_clk = ~core_clk;

  wire  [7:0] usb_d;
  logic usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic host_valid, host_ready, reply_valid, reply_ready;
  logic [7:0] host_data, reply_data;

  logic        reg_req_valid, reg_req_ready, reg_req_write, reg_rsp_valid;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata, reg_rsp_rdata;
  logic [16:0] cfg_wr, cfg_rd;
  logic [9:2]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata [17];
  logic        rd_cmd_valid, rd_cmd_ready, rd_dat_valid;
  logic [25:6] rd_cmd_addr;
  logic [127:0] rd_dat;
  logic [6:0]  reset_cmd, reset_seen = '0;
  logic        usb_busy = 0;
  int          errors = 0;

  fs_usb_host host (.*);

  fs_usb_bridge bridge (
    .usb_clk, .usb_rst_n, .usb_quiesce(1'b0), .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n,
    .usb_oe_n, .usb_siwu_n, .core_clk, .core_rst_n(rst_n), .host_valid, .host_ready, .host_data,
    .reply_valid, .reply_ready, .reply_data
  );

  fs_host_regs regs (
    .clk(core_clk), .rst_n, .host_valid, .host_ready, .host_data, .reply_valid, .reply_ready, .reply_data,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata, .reg_rsp_valid,
    .reg_rsp_rdata, .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata, .rd_cmd_valid, .rd_cmd_ready,
    .rd_cmd_addr, .rd_dat_valid, .rd_dat, .pll_locked(1'b1), .reset_busy({4'b0, usb_busy, 2'b0}), .rx_down(4'b0101),
    .core_epoch(2'd1), .mem_epoch(2'd2), .reset_cmd
  );

  // core register slave: random accept delay, response two cycles later
  logic [31:0] core_regs [256];
  int          core_wait;
  always @(posedge core_clk) begin
    reg_rsp_valid <= 0;
    if (reg_req_valid && reg_req_ready) begin
      if (reg_req_write) core_regs[reg_req_addr[9:2]] = reg_req_wdata;
      fork
        begin
          logic [31:0] value;
          value = reg_req_write ? 0 : core_regs[reg_req_addr[9:2]] ^ {16'h0, reg_req_addr};
          repeat (2) @(posedge core_clk);
          reg_rsp_valid <= 1;
          reg_rsp_rdata <= value;
        end
      join_none
    end
    reg_req_ready <= ($urandom_range(3) == 0);
  end

  // window 9 (receive port 1) as a scratch slave
  logic [31:0] unit_regs [256];
  for (genvar w = 0; w < 17; w++) begin : g_cfg
    if (w == 9) begin : g_slave
      always @(posedge core_clk) begin
        if (cfg_wr[w]) unit_regs[cfg_addr] <= cfg_wdata;
        if (cfg_rd[w]) cfg_rdata[w] <= unit_regs[cfg_addr];
      end
    end else begin : g_none
      assign cfg_rdata[w] = 32'hbad0_0000 | w;
    end
  end

  // host read port of the fabric: 4 beats some cycles after each command
  function automatic byte unsigned pattern(logic [25:0] address);
    return 8'(address ^ (address >> 8) ^ (address >> 16));
  endfunction

  logic [25:6] pending [$];
  int          delay = 0, beat_index = 0;
  always @(posedge core_clk) begin
    rd_dat_valid <= 0;
    rd_cmd_ready <= $urandom_range(1);
    if (rd_cmd_valid && rd_cmd_ready) pending.push_back(rd_cmd_addr);
    if (pending.size() != 0) begin
      if (delay < 6) delay++;
      else begin
        logic [127:0] beat;
        for (int i = 0; i < 16; i++) beat[8 * i +: 8] = pattern({pending[0], 6'(16 * beat_index + i)});
        rd_dat_valid <= 1;
        rd_dat       <= beat;
        if (beat_index == 3) begin
          beat_index = 0;
          delay = 0;
          void'(pending.pop_front());
        end else beat_index++;
      end
    end
  end

  always @(posedge core_clk) reset_seen |= reset_cmd;

  task automatic expect_equal(logic [31:0] got, logic [31:0] want, string what);
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h expected %h", what, got, want);
    end
  endtask

  initial begin
    logic [31:0] value;
    byte unsigned data [];
    #100 rst_n = 1;
    usb_rst_n = 1;
    #200;

    host.reg_read(16'h0000, value);
    expect_equal(value, 32'h4653_5031, "identity");
    host.reg_read(16'h0008, value);
    expect_equal(value[0], 1'b1, "status pll lock");
    expect_equal(value[27:24], 4'b0101, "status rx_down");
    host.reg_read(16'h0010, value);
    expect_equal(value, {22'b0, 2'd2, 6'b0, 2'd1}, "epochs");

    host.reg_write(16'h0014, 32'hcafe_f00d);
    host.reg_read(16'h0014, value);
    expect_equal(value, 32'hcafe_f00d, "scratch");

    // core window through the register bus
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      address = 16'h1000 + 16'(4 * i);
      host.reg_write(address, 32'h1234_0000 + i);
      host.reg_read(address, value);
      expect_equal(value, (32'h1234_0000 + i) ^ {16'h0, address}, "core window");
    end

    // prototype window strobes
    host.reg_write(16'h2404, 32'h5555_aaaa);
    host.reg_read(16'h2404, value);
    expect_equal(value, 32'h5555_aaaa, "receive port 1 window");
    host.reg_read(16'h3c00, value);
    expect_equal(value, 32'hbad0_000f, "trace window read");
    host.reg_read(16'h8000, value);
    expect_equal(value, 32'h0, "unmapped window");

    // domain reset request bits
    host.reg_write(16'h000c, 32'h0000_0042);
    repeat (5) @(posedge core_clk);
    expect_equal(32'(reset_seen), 32'h42, "reset command pulse");

    // memory block read
    host.mem_read(26'h004_0040, 3, data);
    for (int i = 0; i < 3 * 64; i++)
      if (data[i] != pattern(26'h004_0040 + 26'(i))) begin
        errors++;
        if (errors < 5) $display("FAIL memory byte %0d got %h expected %h", i, data[i], pattern(26'h004_0040 + 26'(i)));
      end

    // bridge counters: frames counted so far
    host.reg_read(16'h4108, value);
    expect_equal(value, 32'd28, "frame counter");

    // status stalls: txe_n and rxf_n rise at random edges, so bytes are
    // refused and must be offered or read again
    host.txe_stall_percent = 30;
    host.rxf_stall_percent = 30;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      address = 16'h1000 + 16'(4 * i);
      host.reg_write(address, 32'h5a5a_0000 + i);
      host.reg_read(address, value);
      expect_equal(value, (32'h5a5a_0000 + i) ^ {16'h0, address}, "core window under stalls");
    end
    host.mem_read(26'h010_0000, 8, data);
    for (int i = 0; i < 8 * 64; i++)
      if (data[i] != pattern(26'h010_0000 + 26'(i))) begin
        errors++;
        if (errors < 5) $display("FAIL stalled memory byte %0d got %h expected %h", i, data[i],
                                 pattern(26'h010_0000 + 26'(i)));
      end
    host.stall_length = 1;
    host.mem_read(26'h020_0040, 4, data);
    for (int i = 0; i < 4 * 64; i++)
      if (data[i] != pattern(26'h020_0040 + 26'(i))) begin
        errors++;
        if (errors < 5) $display("FAIL one-cycle stall memory byte %0d got %h expected %h", i, data[i],
                                 pattern(26'h020_0040 + 26'(i)));
      end
    host.txe_stall_percent = 0;
    host.rxf_stall_percent = 0;
    $display("stalls: %0d writes and %0d reads refused by the chip", host.writes_refused, host.reads_refused);
    if (host.writes_refused == 0 || host.reads_refused == 0) begin
      errors++;
      $display("FAIL the stalls refused no write or no read");
    end

    // usb domain reset in the middle of a long memory read, then a read
    // sent as the sequence ends
    host.send('{8'h03, 8'h00, 8'h00, 8'h04, 8'h00, 8'd40, 8'h00});
    wait (host.from_fpga.size() > 200);
    @(posedge core_clk) usb_busy <= 1;
    repeat (4) @(posedge core_clk);
    usb_rst_n = 0;
    repeat (16) @(posedge core_clk);
    usb_rst_n = 1;
    repeat (3) @(posedge core_clk);
    host.flush();
    host.send('{8'h02, 8'h14, 8'h00});
    @(posedge core_clk) usb_busy <= 0;
    begin
      byte unsigned reply [];
      host.receive(4, reply);
      expect_equal({reply[3], reply[2], reply[1], reply[0]}, 32'hcafe_f00d, "first read after usb reset");
    end
    #2us;
    expect_equal(host.from_fpga.size(), 0, "nothing left over after usb reset");
    host.reg_read(16'h0000, value);
    expect_equal(value, 32'h4653_5031, "identity after usb reset");

    if (host.protocol_errors != 0) begin
      errors++;
      $display("FAIL %0d FIFO protocol errors", host.protocol_errors);
    end
    if (errors == 0) $display("PASS usb");
    else $display("FAIL usb errors %0d", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL usb time-out");
    $finish;
  end

endmodule
