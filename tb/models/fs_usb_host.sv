`timescale 1ns / 1ps

module fs_usb_host #(
  parameter realtime PERIOD = 16.667
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_d,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  // chip model: host bytes wait in to_fpga, bytes from the FPGA land in from_fpga
  byte unsigned to_fpga [$];
  byte unsigned from_fpga [$];
  bit           tx_full = 0;
  int           protocol_errors = 0;

  // status stalls: each edge raises txe_n or rxf_n with this chance in
  // percent, whatever the buffers hold, for one to stall_length cycles
  int           txe_stall_percent = 0;
  int           rxf_stall_percent = 0;
  int           stall_length = 3;
  int           txe_stalled = 0, rxf_stalled = 0;
  int           writes_refused = 0, reads_refused = 0;

  initial usb_clk = 0;
  always #(PERIOD / 2) usb_clk = ~usb_clk;

  assign usb_d = !usb_oe_n ? (to_fpga.size() ? to_fpga[0] : 8'hxx) : 8'hzz;

  // the chip acts on the edge, and its outputs change 1 ns after it
  always @(posedge usb_clk) begin
    bit take;
    if (!usb_rd_n && usb_oe_n) protocol_errors++;
    if (!usb_wr_n && !usb_oe_n) protocol_errors++;
    take = !usb_rd_n && !usb_rxf_n && to_fpga.size() != 0;
    if (!usb_wr_n && !usb_txe_n) from_fpga.push_back(usb_d);
    if (!usb_wr_n && usb_txe_n) writes_refused++;
    if (!usb_rd_n && usb_rxf_n) reads_refused++;
    #1;
    if (take) void'(to_fpga.pop_front());
    if (txe_stalled != 0) txe_stalled--;
    else if ($urandom_range(99) < txe_stall_percent) txe_stalled = $urandom_range(stall_length, 1);
    if (rxf_stalled != 0) rxf_stalled--;
    else if ($urandom_range(99) < rxf_stall_percent) rxf_stalled = $urandom_range(stall_length, 1);
    usb_rxf_n <= to_fpga.size() == 0 || rxf_stalled != 0;
    usb_txe_n <= tx_full || txe_stalled != 0;
  end

  task automatic send(byte unsigned data []);
    foreach (data[i]) to_fpga.push_back(data[i]);
  endtask

  task automatic receive(int count, output byte unsigned data []);
    int waited = 0;
    while (from_fpga.size() < count) begin
      @(posedge usb_clk);
      if (++waited > 200000) $fatal(1, "fs_usb_host: no reply");
    end
    data = new[count];
    foreach (data[i]) data[i] = from_fpga.pop_front();
  endtask

  // forget everything queued, as a host does after a bridge reset
  task automatic flush();
    to_fpga.delete();
    from_fpga.delete();
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    byte unsigned ack [];
    send('{8'h01, addr[7:0], addr[15:8], value[7:0], value[15:8], value[23:16], value[31:24]});
    receive(1, ack);
    if (ack[0] != 8'h01) $fatal(1, "fs_usb_host: bad write ack %h", ack[0]);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    byte unsigned data [];
    send('{8'h02, addr[7:0], addr[15:8]});
    receive(4, data);
    value = {data[3], data[2], data[1], data[0]};
  endtask

  task automatic mem_read(input logic [25:0] addr, input int blocks, output byte unsigned data []);
    logic [31:0] byte_addr;
    byte_addr = 32'(addr);
    send('{8'h03, byte_addr[7:0], byte_addr[15:8], byte_addr[23:16], byte_addr[31:24],
           8'(blocks), 8'(blocks >> 8)});
    receive(64 * blocks, data);
  endtask

endmodule
