  // register map read back while traffic runs, with the values of the
  // register tables of the specification
  int register_checks = 0;

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    host_read(addr, value);
    register_checks++;
    if ((value & mask) != (expected & mask))
      error($sformatf("register %04h reads %08h, expected %08h under mask %08h", addr, value, expected, mask));
  endtask

  task automatic write_and_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] expected);
    host_write(addr, value);
    expect_register(addr, expected);
  endtask

  task automatic registers_scenario();
    logic [31:0] status, epoch, value;
    logic [15:0] empty [$] = '{16'h0018, 16'h0c24, 16'h100c, 16'h18c8, 16'h3004, 16'h3408, 16'h3808, 16'h4000,
                               16'h4800, 16'hfffc};

    #(100us);

    // the chip model stalls both directions of the fifo from here to the
    // end of the checks
    u_usb.txe_stall_percent = 30;
    u_usb.rxf_stall_percent = 30;

    // global window
    expect_register(16'h0000, 32'h4653_5031);
    expect_register(16'h0004, 32'h0001_0000);
    host_read(16'h0008, status);
    host_read(16'h0010, epoch);
    if (!status[0] || status[14:8] != '0 || status[27:24] != '0 || {status[31:28], status[23:20], status[15],
                                                                    status[7:1]} != '0)
      error($sformatf("status reads %08h, expected the PLL locked and nothing else", status));
    if (epoch != {22'h0, status[19:18], 6'h0, status[17:16]})
      error($sformatf("epoch reads %08h against status %08h", epoch, status));
    expect_register(16'h000c, 32'h0);
    write_and_expect(16'h0014, 32'ha5c3_0f96, 32'ha5c3_0f96);
    write_and_expect(16'h0014, 32'h5a3c_f069, 32'h5a3c_f069);
    write_and_expect(16'h0000, 32'h1234_5678, 32'h4653_5031);

    // configuration as written
    expect_register(16'h1000, config_idle);
    for (int i = 0; i < 16; i++) expect_register(16'h0800 + 16'(4 * i), config_rss[i]);
    for (int i = 0; i < 10; i++) if (config_key_set) expect_register(16'h0400 + 16'(4 * i), config_key[i]);
    for (int r = 0; r < 16; r++) expect_register(16'h1800 + 16'(4 * r), config_pool[r]);
    for (int r = 0; r < 16; r++) expect_register(16'h1c00 + 16'(4 * r), config_delay[r]);

    // flow table injection registers, never armed here
    write_and_expect(16'h0c00, 32'h8421_1248, 32'h8421_1248);
    write_and_expect(16'h0c04, 32'h0f0f_f0f0, 32'h0f0f_f0f0);
    write_and_expect(16'h0c08, 32'hffff_ff5a, 32'h0000_005a);
    write_and_expect(16'h0c0c, 32'hfea5_ff50, 32'h02a5_0150);
    expect_register(16'h0c10, 32'h1);
    write_and_expect(16'h0c10, 32'h0, 32'h1);
    for (logic [15:0] addr = 16'h0c14; addr <= 16'h0c20; addr += 4) expect_register(addr, 32'h0);
    for (logic [15:0] addr = 16'h0c00; addr <= 16'h0c0c; addr += 4) write_and_expect(addr, 32'h0, 32'h0);

    // memory side status and the fabric's write stall for 50 us
    expect_register(16'h3000, {29'h0, epoch[9:8], 1'b1});
    expect_register(16'h3400, 32'h3);
    expect_register(16'h3800, 32'h3);
    expect_register(16'h3404, 32'h3075_030d);
    expect_register(16'h3804, 32'h3075_030d);
    write_and_expect(16'h3008, 32'h0007_0001, 32'h0007_0001);
    #(50us);
    write_and_expect(16'h3008, 32'h0, 32'h0);

    // ready and status bits
    expect_register(16'h18c0, 32'h7);
    expect_register(16'h1004, 32'h7, 32'hffff_c0ff);

    // offsets that hold no register
    foreach (empty[i]) begin
      host_write(empty[i], 32'hffff_ffff);
      expect_register(empty[i], 32'h0);
    end

    // after the traffic
    while (!traffic_done()) #(10us);
    #(100us);
    expect_register(16'h1008, 32'h0, 32'hffff_e0e0);
    host_read(16'h18c4, value);
    register_checks++;
    if (value == 0 || value >= 1500)
      error($sformatf("largest close to entry time reads %0d core cycles, expected 1 to 1,499", value));
    u_usb.txe_stall_percent = 0;
    u_usb.rxf_stall_percent = 0;
    if (u_usb.writes_refused == 0) error("the chip model refused no byte, so the bridge never offered one again");
    $display("%t tb_top: %0d register checks, %0d bytes refused to the bridge", $realtime, register_checks,
             u_usb.writes_refused);
  endtask
