module fs_core_regs #(
  parameter int WINDOWS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               quiesce,

  input  logic               reg_req_valid,
  output logic               reg_req_ready,
  input  logic               reg_req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        reg_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        reg_req_wdata,
  output logic               reg_rsp_valid,
  output logic [31:0]        reg_rsp_rdata,

  output logic [WINDOWS-1:0] cfg_wr,
  output logic [WINDOWS-1:0] cfg_rd,
  output logic [9:2]         cfg_addr,
  output logic [31:0]        cfg_wdata,
  input  logic [31:0]        cfg_rdata [WINDOWS]
);

  // window 0 of this port is the core's first window, 0x0400
  logic [5:0] window, pending_window;
  logic       pending, pending_read, pending_write, alive;

  // no request is taken while the core is in reset, nor once a commanded reset
  // has raised quiesce, so every taken request is answered before the reset
  assign window        = reg_req_addr[15:10] - 6'd1;
  assign reg_req_ready = alive && !pending && !quiesce;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_wr         <= '0;
      cfg_rd         <= '0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      pending        <= 1'b0;
      pending_read   <= 1'b0;
      pending_write  <= 1'b0;
      pending_window <= '0;
      reg_rsp_valid  <= 1'b0;
      reg_rsp_rdata  <= '0;
      alive          <= 1'b0;
    end else begin
      alive         <= 1'b1;
      cfg_wr        <= '0;
      cfg_rd        <= '0;
      reg_rsp_valid <= 1'b0;

      // one strobe per request, read data the next cycle
      if (reg_req_valid && reg_req_ready) begin
        for (int i = 0; i < WINDOWS; i++)
          if (window == 6'(i)) begin
            cfg_wr[i] <= reg_req_write;
            cfg_rd[i] <= !reg_req_write;
          end
        cfg_addr       <= reg_req_addr[9:2];
        cfg_wdata      <= reg_req_wdata;
        pending        <= 1'b1;
        pending_read   <= 1'b0;
        pending_write  <= reg_req_write;
        pending_window <= window;
      end else if (pending && !pending_read) begin
        pending_read <= 1'b1;
      end else if (pending) begin
        pending       <= 1'b0;
        reg_rsp_valid <= 1'b1;
        reg_rsp_rdata <= '0;
        for (int i = 0; i < WINDOWS; i++)
          if (pending_window == 6'(i) && !pending_write) reg_rsp_rdata <= cfg_rdata[i];
      end
    end

endmodule
