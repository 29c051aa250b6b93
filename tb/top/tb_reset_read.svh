  // a core reset and a host memory read sent in one batch, swept over the
  // number of zero bytes between them
  localparam int          RESET_READ_BLOCKS = 4;
  localparam int unsigned RESET_READ_ADDR = 32'h4_0000;

  // the host bridge takes a byte every three usb_clk cycles, so each zero byte
  // moves the read's first request by 2.5 core cycles. 0 to 32 bytes move it
  // from quiesce cycle 17 to cycle 96, 13 cycles past the release of the core
  int  reset_read_first = 0;
  int  reset_read_last = 32;
  real reset_read_period_us = 20.0;
  real reset_read_limit_us = 100.0;

  initial begin
    void'($value$plusargs("reset_read_first=%d", reset_read_first));
    void'($value$plusargs("reset_read_last=%d", reset_read_last));
  end

  // the point of the read at the reset, one count per sweep point
  typedef enum int {
    AT_SENT, AT_IN_FLIGHT, AT_ASKED, AT_LATER, AT_IN_RESET, AT_RELEASED, AT_NONE
  } reset_read_region_e;

  localparam int RESET_READ_REGIONS = 7;
  localparam string REGION_NAME [RESET_READ_REGIONS] = '{
    "block 1 going to the host", "block 1 in flight", "block 1 asked for, not taken",
    "a later block asked for or in flight", "read decoded during the reset", "read decoded after the release",
    "no reset seen"
  };

  int reset_read_points = 0;
  int reset_read_failed = 0;
  int region_points [RESET_READ_REGIONS] = '{default: 0};
  int region_failed [RESET_READ_REGIONS] = '{default: 0};
  int reset_read_fd;

  // core cycles from the first quiesce cycle, and the events of one point
  bit    point_on = 1'b0;
  int    point_zeros = -1;
  int    point_cycle = -1;
  int    point_request = -1;
  int    point_epoch = -1;
  int    point_reset = -1;
  int    point_release = -1;
  int    point_takes = 0;
  int    point_beats = 0;
  bit    point_asking = 1'b0;
  string point_asks = "";
  string point_state = "";
  string point_at_reset = "";
  logic [1:0]         point_core_epoch;
  reset_read_region_e point_region = AT_NONE;
  reset_read_region_e point_region_now = AT_NONE;

  // host register block states 7 to 9 are MEM_CMD, MEM_DATA and MEM_SEND
  function automatic string read_progress(output reset_read_region_e region);
    int state = int'(u_top.u_host_regs.state);
    int block = RESET_READ_BLOCKS - int'(u_top.u_host_regs.blocks_left) + 1;
    region = AT_NONE;
    if (state == 7 || (state == 8 && u_top.u_host_regs.rd_cmd_valid)) begin
      if (state == 7) block = 1;
      region = block == 1 ? AT_ASKED : AT_LATER;
      return $sformatf("block %0d asked for", block);
    end
    if (state == 8) begin
      region = block == 1 ? AT_IN_FLIGHT : AT_LATER;
      return $sformatf("block %0d in flight, %0d beats in", block, u_top.u_host_regs.beat);
    end
    if (state == 9) begin
      region = block == 1 ? AT_SENT : AT_LATER;
      return $sformatf("block %0d going to the host", block);
    end
    return point_request < 0 ? "read not decoded" : "read answered";
  endfunction

  always @(negedge core_clk)
    if (point_on) begin
      if (point_cycle >= 0) point_cycle++;
      else if (u_top.reset_busy[0]) point_cycle = 0;

      if (point_epoch < 0 && u_top.core_epoch != point_core_epoch) point_epoch = point_cycle;
      if (point_request < 0 && u_top.rd_cmd_valid[1]) point_request = point_cycle;
      if (u_top.rd_cmd_valid[1] && !point_asking)
        point_asks = $sformatf("%s%s%0d", point_asks, point_asks == "" ? "" : ",", point_cycle);
      point_asking = u_top.rd_cmd_valid[1];
      if (u_top.rd_cmd_valid[1] && u_top.rd_cmd_ready[1]) point_takes++;
      if (u_top.rd_dat_valid[1]) begin
        point_beats++;
        if (int'(u_top.u_host_regs.state) != 8)
          error($sformatf("a host read beat arrived with no block asked for, %0d zero bytes", point_zeros));
      end

      // the state of the cycle before the reset asserts, in which the epoch changes
      if (!core_rst_n && point_reset < 0) begin
        point_reset = point_cycle;
        point_at_reset = point_state;
        point_region = point_region_now;
      end
      if (core_rst_n && point_reset >= 0 && point_release < 0) point_release = point_cycle;
      if (core_rst_n) point_state = read_progress(point_region_now);
    end

  // one sweep point: the batch, the reply within the limit, then the data
  task automatic reset_read_point(int zeros);
    byte unsigned batch [$];
    byte unsigned data [];
    byte unsigned ack, identity [4];
    int           expected = 1 + 64 * RESET_READ_BLOCKS + 4;
    int           wrong_before = host_read_wrong;
    int           errors_before = errors;
    int           got;
    real          sent, answered;
    bit           hung;

    batch = '{8'h01, 8'h0c, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
    repeat (zeros) batch.push_back(8'h00);
    batch.push_back(8'h03);
    for (int i = 0; i < 4; i++) batch.push_back(8'(RESET_READ_ADDR >> (8 * i)));
    batch.push_back(8'(RESET_READ_BLOCKS));
    batch.push_back(8'h00);
    batch.push_back(8'h02);
    batch.push_back(8'h00);
    batch.push_back(8'h00);

    point_zeros      = zeros;
    point_cycle      = -1;
    point_request    = -1;
    point_epoch      = -1;
    point_reset      = -1;
    point_release    = -1;
    point_takes      = 0;
    point_beats      = 0;
    point_asking     = 1'b0;
    point_asks       = "";
    point_at_reset   = "no reset seen";
    point_region     = AT_NONE;
    point_state      = read_progress(point_region_now);
    point_core_epoch = u_top.core_epoch;

    host_lock.get();
    @(posedge usb_clk);
    point_on = 1'b1;
    sent = $realtime;
    u_usb.send(batch);
    while (u_usb.from_fpga.size() < expected && $realtime - sent < reset_read_limit_us * 1us) @(posedge usb_clk);
    hung = u_usb.from_fpga.size() < expected;
    answered = $realtime;
    got = u_usb.from_fpga.size();

    if (hung) begin
      error($sformatf("core reset with %0d zero bytes before a host memory read: %0d of %0d reply bytes in %0.0f us, %s at the reset",
                      zeros, got, expected, reset_read_limit_us, point_at_reset));
      host_lock.put();
      point_on = 1'b0;
      reset_read_recover();
    end else begin
      ack = u_usb.from_fpga.pop_front();
      data = new[64 * RESET_READ_BLOCKS];
      foreach (data[i]) data[i] = u_usb.from_fpga.pop_front();
      foreach (identity[i]) identity[i] = u_usb.from_fpga.pop_front();
      host_lock.put();
      #(1us);
      point_on = 1'b0;
      if (ack != 8'h01) error($sformatf("reset write with %0d zero bytes acknowledged with %02h", zeros, ack));
      check_host_read(RESET_READ_ADDR, data, sent);
      if ({identity[3], identity[2], identity[1], identity[0]} != 32'h4653_5031)
        error($sformatf("identity after the read with %0d zero bytes reads %02h%02h%02h%02h", zeros, identity[3],
                        identity[2], identity[1], identity[0]));
      if (u_usb.from_fpga.size() != 0)
        error($sformatf("%0d reply bytes more than asked for with %0d zero bytes", u_usb.from_fpga.size(), zeros));
    end

    if (point_reset < 0) error($sformatf("no core reset seen with %0d zero bytes", zeros));
    else if (point_region == AT_NONE)
      point_region = point_release >= 0 && point_request >= point_release ? AT_RELEASED : AT_IN_RESET;
    reset_read_points++;
    region_points[point_region]++;
    if (hung || host_read_wrong != wrong_before || errors != errors_before) begin
      reset_read_failed++;
      region_failed[point_region]++;
    end
    $fwrite(reset_read_fd, "zeros %0d epoch %0d reset %0d release %0d asks %s takes %0d beats %0d answer_us %0.2f %s, %s\n",
            zeros, point_epoch, point_reset, point_release, point_asks, point_takes, point_beats,
            (answered - sent) / 1000.0, hung ? "HUNG" : errors != errors_before ? "WRONG" : "ok", point_at_reset);
  endtask

  // only a power-on reset brings back a host register block that waits for
  // ever, so the sweep goes on after one
  task automatic reset_read_recover();
    $display("%t tb_top: board reset to go on with the sweep", $realtime);
    rst_btn_n = 1'b0;
    #(1us);
    rst_btn_n = 1'b1;
    wait_ready();
  endtask

  task automatic reset_read_scenario();
    real start;
    reset_read_fd = $fopen({out_dir, "/reset_read.txt"}, "w");
    if (reset_read_fd == 0) $fatal(1, "tb_top: cannot write %s/reset_read.txt", out_dir);
    $fwrite(reset_read_fd, "# core cycles from the first quiesce cycle, %0d blocks at %07h\n", RESET_READ_BLOCKS,
            RESET_READ_ADDR);

    // every point starts a fixed time after the core reset before it, so that
    // the clear of the core's memory is at the same stage each time
    host_reset(0);
    #(reset_read_period_us * 1us);
    for (int zeros = reset_read_first; zeros <= reset_read_last; zeros++) begin
      start = $realtime;
      reset_read_point(zeros);
      if ($realtime - start < reset_read_period_us * 1us) #(reset_read_period_us * 1us - ($realtime - start));
    end

    // a last reset with no read behind it, so the counters read at the end
    // start after every host read
    host_reset(0);
    wait_ready();
    apply_config();
    $fclose(reset_read_fd);

    foreach (region_points[r])
      $display("%t tb_top: %0d points with %s at the core reset, %0d failed", $realtime, region_points[r],
               REGION_NAME[r], region_failed[r]);

    // a change of timing must not leave a region of the sweep untested
    for (int r = AT_SENT; r <= AT_RELEASED; r++)
      if (r != AT_LATER && region_points[r] == 0)
        error($sformatf("no point of the sweep had %s at the core reset", REGION_NAME[r]));
  endtask

  task automatic reset_read_results(int fd);
    $fwrite(fd, "reset_read_points %0d\nreset_read_failed %0d\n", reset_read_points, reset_read_failed);
    foreach (region_points[r])
      $fwrite(fd, "reset_read_region%0d points %0d failed %0d, %s\n", r, region_points[r], region_failed[r],
              REGION_NAME[r]);
  endtask
