  // counter banks, base address and counter count
  localparam int COUNTER_BANKS = 21;
  localparam int BANK_BASE [COUNTER_BANKS] = '{
    'h0500, 'h0580, 'h0600, 'h0680, 'h1100, 'h1500, 'h1540, 'h1580, 'h15c0, 'h1600, 'h1900, 'h1d00,
    'h2100, 'h2500, 'h2900, 'h2d00, 'h3100, 'h3500, 'h3900, 'h3d00, 'h4100
  };
  localparam int BANK_SIZE [COUNTER_BANKS] = '{9, 9, 9, 9, 12, 5, 5, 5, 5, 3, 10, 6, 13, 13, 13, 13, 4, 8, 8, 4, 4};

  // core cycles since the last core reset and since power-on
  longint core_cycles = 0;
  longint power_cycles = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) core_cycles++;
    else            core_cycles = 0;
    if (u_top.por_n) power_cycles++;
  end

  // memory cycles since each controller's initialization ended. the
  // controller's states from 4 (S_RUN) up all follow initialization
  longint mem_run_cycles [2] = '{0, 0};

  always @(negedge u_top.mem_clk) begin
    if (int'(u_top.u_fabric.g_ctrl[0].u_ctrl.state) >= 4) mem_run_cycles[0]++;
    else                                                 mem_run_cycles[0] = 0;
    if (int'(u_top.u_fabric.g_ctrl[1].u_ctrl.state) >= 4) mem_run_cycles[1]++;
    else                                                 mem_run_cycles[1] = 0;
  end

  // domain resets after the first release
  int memory_resets = -1;
  int usb_resets = -1;

  always @(posedge u_top.mem_rst_n) memory_resets++;
  always @(posedge u_top.usb_rst_n) usb_resets++;

  // host byte stream as the bridge takes it
  longint      usb_bytes = 0;
  longint      usb_commands = 0;
  longint      usb_dropped = 0;
  longint      host_blocks [2] = '{0, 0};
  int          port_commands [PORTS] = '{default: 0};
  int          usb_left = 0;
  byte unsigned usb_command [$];

  task automatic usb_command_done();
    int unsigned addr, value, blocks;
    addr = {usb_command[2], usb_command[1]};
    if (usb_command[0] == 8'h01 && addr == 32'h000c) begin
      value = {usb_command[6], usb_command[5], usb_command[4], usb_command[3]};
      for (int p = 0; p < PORTS; p++) if (value[3 + p]) port_commands[p]++;
    end
    if (usb_command[0] == 8'h03) begin
      addr   = {usb_command[4], usb_command[3], usb_command[2], usb_command[1]};
      blocks = {usb_command[6], usb_command[5]};
      for (int unsigned k = 0; k < blocks; k++) begin
        int unsigned block_addr = addr + 64 * k;
        host_blocks[block_addr[9] ^ block_addr[12]]++;
      end
    end
  endtask

  // the fabric counters restart with a core reset
  always @(negedge core_rst_n) host_blocks = '{0, 0};

  always @(posedge usb_clk) begin
    if (!u_top.usb_rst_n) usb_left = 0;
    else if (!usb_rd_n && !usb_rxf_n && u_usb.to_fpga.size() != 0) begin
      byte unsigned data = u_usb.to_fpga[0];
      usb_bytes++;
      if (usb_left == 0) begin
        if (data >= 8'h01 && data <= 8'h03) begin
          usb_commands++;
          usb_command.delete();
          usb_command.push_back(data);
          usb_left = data == 8'h02 ? 2 : 6;
        end else usb_dropped++;
      end else begin
        usb_command.push_back(data);
        usb_left--;
        if (usb_left == 0) usb_command_done();
      end
    end
  end

  // phy events per port
  int  clock_losses [PORTS] = '{default: 0};
  int  long_clock_losses [PORTS] = '{default: 0};
  int  started_at_release [PORTS] = '{default: 0};
  bit  on_line_at_release [PORTS] = '{default: 1'b0};

  for (genvar p = 0; p < PORTS; p++) begin : g_counter_phy
    real stop_time = -1.0;

    always @(posedge clock_stop[p]) stop_time = $realtime;

    always @(negedge clock_stop[p])
      if (stop_time >= 0.0) begin
        clock_losses[p]++;
        if ($realtime - stop_time > 2500.0) long_clock_losses[p]++;
      end

    always @(posedge core_rst_n) begin
      started_at_release[p] = g_phy[p].u_phy.frames_started;
      on_line_at_release[p] = g_phy[p].u_phy.sending;
    end
  end

  function automatic int frames_started(int p);
    case (p)
      0: return g_phy[0].u_phy.frames_started;
      1: return g_phy[1].u_phy.frames_started;
      2: return g_phy[2].u_phy.frames_started;
      default: return g_phy[3].u_phy.frames_started;
    endcase
  endfunction

  // every counter of every window, low word then high word
  task automatic read_counters();
    int          fd;
    longint      value, first_cycle, first_mem [2];
    logic [15:0] addr;
    logic [31:0] engine_status, word;
    fd = $fopen({out_dir, "/counters.txt"}, "w");
    if (fd == 0) $fatal(1, "tb_top: cannot write %s/counters.txt", out_dir);
    host_read(16'h1004, engine_status);
    for (int b = 0; b < COUNTER_BANKS; b++)
      for (int i = 0; i < BANK_SIZE[b]; i++) begin
        addr = 16'(BANK_BASE[b] + 8 * i);
        first_cycle = core_cycles;
        first_mem = mem_run_cycles;
        host_counter(addr, value);
        $fwrite(fd, "counter %04h %0d core=%0d:%0d power=%0d mem0=%0d:%0d mem1=%0d:%0d usb=%0d:%0d:%0d\n", addr,
                value, first_cycle, core_cycles, power_cycles, first_mem[0], mem_run_cycles[0], first_mem[1],
                mem_run_cycles[1], usb_bytes, usb_commands, usb_dropped);
      end

    // ring pointers and free pages
    for (int r = 0; r < 16; r++) begin
      host_read(16'h1840 + 16'(4 * r), word);
      $fwrite(fd, "register %04h %0d\n", 16'h1840 + 16'(4 * r), word);
      host_read(16'h1880 + 16'(4 * r), word);
      $fwrite(fd, "register %04h %0d\n", 16'h1880 + 16'(4 * r), word);
    end

    $fwrite(fd, "tb engine_status %0d\n", engine_status);
    $fwrite(fd, "tb core_resets %0d\ntb memory_resets %0d\ntb usb_resets %0d\n", resets, memory_resets, usb_resets);
    $fwrite(fd, "tb host_blocks0 %0d\ntb host_blocks1 %0d\n", host_blocks[0], host_blocks[1]);
    $fwrite(fd, "tb host_full %0d\n", u_usb.tx_full);
    for (int p = 0; p < PORTS; p++) begin
      $fwrite(fd, "tb frames_started_port%0d %0d\n", p, frames_started(p));
      $fwrite(fd, "tb started_at_release_port%0d %0d\n", p, started_at_release[p]);
      $fwrite(fd, "tb on_line_at_release_port%0d %0d\n", p, on_line_at_release[p]);
      $fwrite(fd, "tb clock_losses_port%0d %0d\n", p, clock_losses[p]);
      $fwrite(fd, "tb long_clock_losses_port%0d %0d\n", p, long_clock_losses[p]);
      $fwrite(fd, "tb port_commands_port%0d %0d\n", p, port_commands[p]);
    end
    $fwrite(fd, "end\n");
    $fclose(fd);
  endtask
