  // management phys, one per port on its own phy_rst_n
  localparam logic [4:0] MDIO_ADDRESS [PORTS] = '{5'd1, 5'd6, 5'd17, 5'd30};
  localparam real        MDIO_DELAY [PORTS]   = '{300.0, 300.0, 0.0, 150.0};
  localparam logic [4:0] MDIO_ABSENT          = 5'd9;

  bit [3:0] mdio_phy_drive;

  for (genvar p = 0; p < PORTS; p++) begin : g_mdio_phy
    int forwarded = 0;

    fs_mdio_phy #(.ADDRESS(MDIO_ADDRESS[p]), .DELAY(MDIO_DELAY[p]), .ID2(16'h1620 | 16'(p))) u_phy (
      .mdc, .mdio, .rst_n(phy_rst_n[p])
    );

    always @(u_phy.errors)
      while (forwarded < u_phy.errors) begin
        error($sformatf("mdio phy %0d: %s", MDIO_ADDRESS[p], u_phy.error_log[forwarded]));
        forwarded++;
      end

    always @(u_phy.drive) mdio_phy_drive[p] = u_phy.drive;
  end

  function automatic logic [15:0] mdio_phy_register(int p, int register);
    case (p)
      0: return g_mdio_phy[0].u_phy.registers[register];
      1: return g_mdio_phy[1].u_phy.registers[register];
      2: return g_mdio_phy[2].u_phy.registers[register];
      default: return g_mdio_phy[3].u_phy.registers[register];
    endcase
  endfunction

  // one driver at a time on the line
  always @(u_top.u_mdio.mdio_oe, mdio_phy_drive)
    if ((u_top.u_mdio.mdio_oe && mdio_phy_drive != 0) || $countones(mdio_phy_drive) > 1)
      error($sformatf("mdio driven by the master (%b) and by phys %b at once", u_top.u_mdio.mdio_oe,
                      mdio_phy_drive));

  // master side, counted in core cycles at the falling edge of core_clk.
  // mdio_bit is the frame bit at the last mdc rise, -1 before the first frame
  // and after a power-on reset
  localparam int MDC_HALF_CYCLES = 12;

  int         mdio_bit = -1;
  int         mdio_frames = 0;
  bit         mdio_in_frame = 1'b0;
  logic [1:0] mdio_opcode;
  int         mdc_level_cycles = 0;
  int         mdio_drive_cycles = 0;
  int         mdio_command_cycles = -1;
  bit         mdio_stall_reported = 1'b0;
  logic       mdc_was = 1'b0, mdio_oe_was = 1'b0, mdio_out_was = 1'b0;
  logic [3:0] phy_reset_shadow = '0;
  logic [3:0] phy_rst_expected = '0;
  int         phy_reset_write_bit = -1;

  wire mdio_por_n = u_top.u_mdio.rst_n;

  always @(negedge core_clk) begin
    logic oe, out, rose, fell, changed, start;
    oe  = u_top.u_mdio.mdio_oe;
    out = u_top.u_mdio.mdio_out;

    // phy_rst_n follows PHY_RESET one cycle after the write, and goes low
    // at once with the power-on reset
    if (!mdio_por_n) phy_rst_expected = '0;
    if (phy_rst_n !== phy_rst_expected)
      error($sformatf("phy_rst_n is %b, expected %b with PHY_RESET %b", phy_rst_n, phy_rst_expected, phy_reset_shadow));
    if (!mdio_por_n) begin
      phy_reset_shadow = '0;
      phy_rst_expected = '0;
    end else begin
      if (u_top.u_mdio.cfg_wr && u_top.u_mdio.cfg_addr == 8'h02) begin
        phy_reset_shadow = u_top.u_mdio.cfg_wdata[3:0];
        phy_reset_write_bit = mdio_in_frame ? mdio_bit : -1;
      end
      phy_rst_expected = ~phy_reset_shadow;
    end

    if (!mdio_por_n) begin
      if (mdc !== 1'b0 || oe !== 1'b0)
        error($sformatf("mdc %b and mdio enable %b during the power-on reset", mdc, oe));
      mdio_bit = -1;
      mdio_in_frame = 1'b0;
      mdio_command_cycles = -1;
      mdc_level_cycles = 0;
    end else begin
      rose    = !mdc_was && mdc;
      fell    = mdc_was && !mdc;
      start   = oe && !mdio_oe_was && !mdio_in_frame;
      changed = oe != mdio_oe_was || (oe && out != mdio_out_was);

      // frame start, one or two cycles after a COMMAND write
      if (u_top.u_mdio.cfg_wr && u_top.u_mdio.cfg_addr == 8'h00 && !mdio_in_frame) mdio_command_cycles = 0;
      else if (mdio_command_cycles >= 0) mdio_command_cycles++;
      if (start) begin
        if (mdio_command_cycles < 0) error("mdio frame started without a COMMAND write");
        else if (mdio_command_cycles < 1 || mdio_command_cycles > 2)
          error($sformatf("mdio frame started %0d cycles after a COMMAND write", mdio_command_cycles));
        mdio_command_cycles = -1;
        mdio_in_frame = 1'b1;
        mdio_bit = -1;
        mdio_drive_cycles = 0;
        mdio_stall_reported = 1'b0;
      end else if (mdio_command_cycles > 2) begin
        error("COMMAND write while idle started no mdio frame");
        mdio_command_cycles = -1;
      end
      if (changed && !fell && !start) error("the master changed mdio where mdc did not fall");

      if (rose) begin
        if (!mdio_in_frame) begin
          error("mdc rose outside a frame");
        end else if (mdio_bit < 0) begin
          mdio_bit = 0;
          if (mdio_drive_cycles != MDC_HALF_CYCLES)
            error($sformatf("first mdc rise %0d cycles after the first preamble bit", mdio_drive_cycles));
        end else if (mdio_bit == 64) begin
          error("mdc rose after the idle bit");
        end else begin
          mdio_bit++;
          if (mdc_level_cycles != MDC_HALF_CYCLES) error($sformatf("mdc low for %0d cycles", mdc_level_cycles));
        end

        // the pin between the edges is the bit that the rise took
        if (mdio_bit == 34) mdio_opcode[1] = mdio;
        if (mdio_bit == 35) mdio_opcode[0] = mdio;
        if (mdio_bit >= 35 && mdio_opcode != 2'b10 && mdio_opcode != 2'b01)
          error($sformatf("mdio opcode %b", mdio_opcode));
        if (oe !== (mdio_bit <= 45 || (mdio_bit <= 63 && mdio_opcode == 2'b01))) begin
          string level, kind;
          level = "released";
          kind = "read";
          if (oe) level = "driven";
          if (mdio_opcode == 2'b01) kind = "write";
          error($sformatf("mdio %s in bit %0d of a %s frame", level, mdio_bit, kind));
        end
        if (mdio_bit == 64) mdio_frames++;
      end
      if (fell && mdc_level_cycles != MDC_HALF_CYCLES) error($sformatf("mdc high for %0d cycles", mdc_level_cycles));

      mdc_level_cycles = rose || fell ? 1 : mdc_level_cycles + 1;
      mdio_drive_cycles++;

      // a frame runs without pause to the end of its idle bit
      if (mdio_in_frame && mdio_bit == 64 && fell) mdio_in_frame = 1'b0;
      if (mdio_in_frame && !mdio_stall_reported &&
          (mdio_bit < 0 ? mdio_drive_cycles > MDC_HALF_CYCLES : mdc_level_cycles > MDC_HALF_CYCLES)) begin
        error($sformatf("mdc stopped in bit %0d of a frame", mdio_bit));
        mdio_stall_reported = 1'b1;
      end
      if (!mdio_in_frame && oe) error("mdio driven between frames");
    end

    mdc_was = mdc;
    mdio_oe_was = oe;
    mdio_out_was = out;
  end

  // host side
  localparam logic [15:0] MDIO_COMMAND = 16'h4400, MDIO_STATUS = 16'h4404, MDIO_PHY_RESET = 16'h4408;

  logic [15:0] mdio_last_read = '0;

  function automatic logic [31:0] mdio_command(bit write, logic [4:0] phy, logic [4:0] register,
                                               logic [15:0] data = '0);
    return {write, 2'b00, phy, 3'b000, register, data};
  endfunction

  function automatic logic [31:0] mdio_status(logic [15:0] data, bit no_answer = 1'b0, bit dropped = 1'b0,
                                              bit busy = 1'b0);
    return {13'b0, dropped, no_answer, busy, data};
  endfunction

  task automatic mdio_expect(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) error($sformatf("mdio: %s reads %08h, expected %08h", what, got, want));
  endtask

  task automatic mdio_register(logic [15:0] offset, string what, logic [31:0] want);
    logic [31:0] got;
    host_read(offset, got);
    mdio_expect(what, got, want);
  endtask

  task automatic mdio_counters(string when, longint frames, longint drops, longint unanswered);
    longint value;
    longint want [5];
    want = '{2 * frames, frames, drops, 0, unanswered};
    for (int i = 0; i < 5; i++) begin
      host_counter(16'h4500 + 16'(8 * i), value);
      if (value != want[i])
        error($sformatf("mdio: counter 0x%03h reads %0d %s, expected %0d", 16'h100 + 8 * i, value, when, want[i]));
    end
  endtask

  // poll STATUS until busy falls, and expect exactly one more whole frame
  task automatic mdio_wait(int frames_before, output logic [31:0] status);
    bit busy_seen = 1'b0;
    int polls = 0;
    do begin
      host_read(MDIO_STATUS, status);
      busy_seen |= status[16];
      polls++;
    end while (status[16] && polls < 200);
    if (status[16]) error("mdio busy still high after 200 polls");
    if (!busy_seen) error("mdio busy never read high during a frame");
    if (mdio_frames != frames_before + 1)
      error($sformatf("%0d whole mdio frames ran for one command", mdio_frames - frames_before));
  endtask

  task automatic mdio_write(logic [4:0] phy, logic [4:0] register, logic [15:0] data);
    logic [31:0] status;
    int          frames_before = mdio_frames;
    host_write(MDIO_COMMAND, mdio_command(1'b1, phy, register, data));
    mdio_wait(frames_before, status);
    mdio_expect($sformatf("STATUS after a write of phy %0d register %0d", phy, register), status,
                mdio_status(mdio_last_read));
    mdio_register(MDIO_COMMAND, "COMMAND after a write", mdio_command(1'b1, phy, register, data));
  endtask

  task automatic mdio_read(logic [4:0] phy, logic [4:0] register, logic [15:0] want, bit answer = 1'b1);
    logic [31:0] status;
    int          frames_before = mdio_frames;
    host_write(MDIO_COMMAND, mdio_command(1'b0, phy, register));
    mdio_wait(frames_before, status);
    mdio_expect($sformatf("STATUS after a read of phy %0d register %0d", phy, register), status,
                mdio_status(want, !answer));
    mdio_last_read = status[15:0];
  endtask

  task automatic mdio_phy_expect(int p, int register, logic [15:0] want);
    if (mdio_phy_register(p, register) !== want)
      error($sformatf("mdio phy %0d register %0d holds %04h, expected %04h", MDIO_ADDRESS[p], register,
                      mdio_phy_register(p, register), want));
  endtask

  // the running frame at the given bit, or an error after a whole frame's time
  task automatic mdio_reach(int bit_index);
    for (int waited = 0; waited < 320 && !(mdio_in_frame && mdio_bit >= bit_index); waited++) #(100ns);
    if (!(mdio_in_frame && mdio_bit >= bit_index)) error($sformatf("no mdio frame reached bit %0d", bit_index));
  endtask

  // a read frame of phy 0's identifier with a domain reset asserted in it
  task automatic mdio_across_reset(int domain);
    logic [31:0] status;
    logic [31:0] command;
    int          frames_before = mdio_frames;
    bit          seen = 1'b0;
    bit          during;
    command = mdio_command(1'b0, MDIO_ADDRESS[0], 5'd3);
    if (domain == 0) read_drops(drops_before);
    $display("%t tb_top: domain %0d reset during an mdio frame", $realtime, domain);

    // the usb reset may lose the write's acknowledgement, so both go out
    // together and COMMAND tells whether the frame was taken
    if (domain == 2) begin
      host_lock.get();
      u_usb.send('{8'h01, 8'h00, 8'h44, command[7:0], command[15:8], command[23:16], command[31:24]});
      u_usb.send('{8'h01, 8'h0c, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00});
    end else begin
      host_write(MDIO_COMMAND, command);
      host_reset(domain);
    end

    for (int waited = 0; waited < 2000 && !seen; waited++) begin
      case (domain)
        0: seen = !u_top.core_rst_n;
        1: seen = !u_top.mem_rst_n;
        2: seen = !u_top.usb_rst_n;
        default: seen = !u_top.rx_rst_n[domain - 3];
      endcase
      if (!seen) #(10ns);
    end
    during = mdio_in_frame;
    if (!seen) error($sformatf("domain %0d reset not seen", domain));

    if (domain == 2) begin
      #(10us);
      resync();
      host_lock.put();
      mdio_register(MDIO_COMMAND, "COMMAND after the usb reset", command);
    end

    mdio_wait(frames_before, status);
    mdio_expect($sformatf("STATUS of a frame across the domain %0d reset", domain), status,
                mdio_status(16'h1620));
    mdio_last_read = status[15:0];
    if (seen && !during) error($sformatf("domain %0d reset asserted outside the mdio frame", domain));
    if (domain == 0) begin
      apply_config();
      wait_ready();
    end
  endtask

  // the register window and both phys, from traffic start
  task automatic mdio_scenario();
    logic [31:0] status;
    int          frames_before;

    // reset values, with writes to read-only offsets dropped
    host_write(MDIO_STATUS, 32'hffff_ffff);
    host_write(16'h4508, 32'hffff_ffff);
    mdio_register(MDIO_COMMAND, "COMMAND after power-on", 32'h0);
    mdio_register(MDIO_STATUS, "STATUS after power-on", 32'h0);
    mdio_register(MDIO_PHY_RESET, "PHY_RESET after power-on", 32'h0);
    mdio_register(16'h440c, "offset 0x00c", 32'h0);
    mdio_counters("after power-on", 0, 0, 0);

    // two phys written and read back
    mdio_write(MDIO_ADDRESS[0], 5'd4, 16'ha5c3);
    mdio_write(MDIO_ADDRESS[1], 5'd4, 16'h5a3c);
    mdio_write(MDIO_ADDRESS[0], 5'd31, 16'h8001);
    mdio_phy_expect(0, 4, 16'ha5c3);
    mdio_phy_expect(1, 4, 16'h5a3c);
    mdio_phy_expect(0, 31, 16'h8001);
    mdio_phy_expect(1, 31, 16'h0000);
    mdio_read(MDIO_ADDRESS[0], 5'd4, 16'ha5c3);
    mdio_read(MDIO_ADDRESS[1], 5'd4, 16'h5a3c);
    mdio_read(MDIO_ADDRESS[0], 5'd31, 16'h8001);
    mdio_register(MDIO_COMMAND, "COMMAND after a read", mdio_command(1'b0, MDIO_ADDRESS[0], 5'd31));
    mdio_read(MDIO_ADDRESS[1], 5'd3, 16'h1621);
    mdio_read(MDIO_ADDRESS[2], 5'd3, 16'h1622);
    mdio_read(MDIO_ADDRESS[3], 5'd3, 16'h1623);

    // no phy at the address, also with a register address ending in zero
    mdio_read(MDIO_ABSENT, 5'd2, 16'hffff, 1'b0);
    mdio_read(MDIO_ABSENT, 5'd16, 16'hffff, 1'b0);
    mdio_read(MDIO_ADDRESS[0], 5'd4, 16'ha5c3);

    // a command while busy is dropped
    frames_before = mdio_frames;
    host_write(MDIO_COMMAND, mdio_command(1'b0, MDIO_ADDRESS[0], 5'd4));
    host_write(MDIO_COMMAND, mdio_command(1'b1, MDIO_ADDRESS[1], 5'd4, 16'hdead));
    host_read(MDIO_STATUS, status);
    mdio_expect("STATUS after a COMMAND write while busy", status & 32'hffff_0000, mdio_status(16'h0, 1'b0, 1'b1, 1'b1));
    mdio_register(MDIO_COMMAND, "COMMAND after a dropped write", mdio_command(1'b0, MDIO_ADDRESS[0], 5'd4));
    mdio_wait(frames_before, status);
    mdio_expect("STATUS at the end of a frame with a dropped command", status, mdio_status(16'ha5c3, 1'b0, 1'b1));
    mdio_phy_expect(1, 4, 16'h5a3c);
    mdio_read(MDIO_ADDRESS[1], 5'd4, 16'h5a3c);
    mdio_counters("after the window checks", mdio_frames, 1, 2);

    // PHY_RESET holds phys 0 and 2, which then do not answer
    host_write(MDIO_PHY_RESET, 32'hffff_fff5);
    mdio_register(MDIO_PHY_RESET, "PHY_RESET", 32'h5);
    if (phy_rst_n !== 4'b1010) error($sformatf("phy_rst_n is %b with PHY_RESET 0101", phy_rst_n));
    mdio_read(MDIO_ADDRESS[0], 5'd2, 16'hffff, 1'b0);
    mdio_read(MDIO_ADDRESS[1], 5'd4, 16'h5a3c);
    host_write(MDIO_PHY_RESET, 32'h0);
    mdio_read(MDIO_ADDRESS[0], 5'd4, 16'h0000);

    // a PHY_RESET write in a frame takes effect and the frame goes on
    frames_before = mdio_frames;
    host_write(MDIO_COMMAND, mdio_command(1'b0, MDIO_ADDRESS[1], 5'd4));
    mdio_reach(20);
    host_write(MDIO_PHY_RESET, 32'h2);
    if (phy_reset_write_bit < 20 || phy_reset_write_bit > 45)
      error($sformatf("PHY_RESET written in bit %0d, not before the turnaround", phy_reset_write_bit));
    mdio_wait(frames_before, status);
    mdio_expect("STATUS of a read whose phy was reset in the frame", status, mdio_status(16'hffff, 1'b1));
    host_write(MDIO_PHY_RESET, 32'h0);
    mdio_counters("after the PHY_RESET checks", mdio_frames, 1, 4);

    // domain resets during a frame, the receive port's once its traffic is over
    mdio_across_reset(0);
    mdio_across_reset(1);
    mdio_across_reset(2);
    while (!traffic_done()) #(5us);
    mdio_across_reset(3);
    mdio_counters("after the domain resets", mdio_frames, 1, 4);
  endtask

  // a power-on reset in the data of a write frame, after the case's last
  // register reads
  task automatic mdio_power_on();
    logic [31:0] status;
    int          frames_before = mdio_frames;

    // a pattern in SCRATCH, so that the power-on reset must clear it. a read
    // before any write cannot tell, because verilator starts every flop at 0
    host_write(16'h0014, 32'hc35a_69f0);
    mdio_register(16'h0014, "SCRATCH before a power-on reset", 32'hc35a_69f0);

    host_write(MDIO_COMMAND, mdio_command(1'b1, MDIO_ADDRESS[0], 5'd4, 16'h1111));
    mdio_reach(50);
    for (int waited = 0; waited < 24 && !mdc; waited++) #(20ns);
    #(100ns);
    $display("%t tb_top: power-on reset in bit %0d of an mdio write", $realtime, mdio_bit);
    rst_btn_n = 1'b0;
    #(2us);
    if (mdio_por_n) error("power-on reset of the mdio master not asserted 2 us after the button");
    if (mdc !== 1'b0 || phy_rst_n !== 4'h0 || mdio !== 1'b1 || mdio_phy_drive != 0)
      error($sformatf("mdc %b, mdio %b, phy_rst_n %b in the power-on reset", mdc, mdio, phy_rst_n));
    rst_btn_n = 1'b1;

    #(20us);
    host_lock.get();
    resync();
    host_lock.put();
    if (mdio_frames != frames_before) error("the write frame cut by the power-on reset ran to its end");
    mdio_register(MDIO_COMMAND, "COMMAND after a power-on reset", 32'h0);
    mdio_register(MDIO_STATUS, "STATUS after a power-on reset", 32'h0);
    mdio_register(MDIO_PHY_RESET, "PHY_RESET after a power-on reset", 32'h0);
    mdio_register(16'h0014, "SCRATCH after a power-on reset", 32'h0);
    mdio_counters("after a power-on reset", 0, 0, 0);
    mdio_phy_expect(0, 4, 16'h0000);
    mdio_last_read = '0;
    mdio_write(MDIO_ADDRESS[0], 5'd4, 16'h2222);
    mdio_read(MDIO_ADDRESS[0], 5'd4, 16'h2222);
  endtask

  task automatic mdio_finish();
    if (scenario == "mdio") mdio_power_on();
    $fwrite(tb_top.results_fd, "mdio_frames %0d\n", mdio_frames);
  endtask
