`timescale 1ns / 1fs

module fs_rgmii_phy #(
  parameter real PPM             = 0.0,
  parameter real DRIFT_PPM       = 0.0,
  parameter real DRIFT_PERIOD_US = 200.0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  localparam real NOMINAL_NS = 8.0;

  typedef struct {
    logic [7:0] data;
    logic       dv;
    logic       er;
    logic       sof;
    logic       eof;
  } symbol_t;

  typedef struct {
    byte unsigned bytes[$];
    bit           fcs;
    bit           er;
    bit           short_preamble;
  } frame_t;

  symbol_t symbols[$];
  frame_t  frame_log[$];

  int  frames_started = 0;
  int  frames_sent    = 0;
  bit  stopped        = 0;
  bit  sending        = 0;
  bit  hold_start     = 0;
  real edge_time      = 0.0;

  // period with offset and slow sinusoidal drift
  function automatic real period_ns();
    real drift;
    drift = DRIFT_PPM * $sin(2.0 * 3.14159265358979 * $realtime / (DRIFT_PERIOD_US * 1000.0));
    return NOMINAL_NS * (1.0 + (PPM + drift) * 1.0e-6);
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Data changes at the start of each half period and RXC switches a quarter
  // period later, as a PHY with its internal receive delay on drives it, so
  // the MAC samples in the middle of the eye without a delay of its own.
  initial begin
    symbol_t s;
    real     quarter;
    rxc    = 1'b0;
    rxd    = 4'h0;
    rx_ctl = 1'b0;
    edge_time = $realtime;
    forever begin
      quarter = period_ns() / 4.0;
      if (stopped) begin
        rxc    = 1'b0;
        rxd    = 4'h0;
        rx_ctl = 1'b0;
        sending = 1'b0;
        edge_time += 4.0 * quarter;
        wait_until(edge_time);
      end else begin
        // a held line finishes the frame on the wire and starts no other
        if (symbols.size() != 0 && !(hold_start && symbols[0].sof)) s = symbols.pop_front();
        else s = '{data: 8'h00, dv: 1'b0, er: 1'b0, sof: 1'b0, eof: 1'b0};
        if (s.sof) frames_started++;
        sending = s.dv;
        rxd    = s.data[3:0];
        rx_ctl = s.dv;
        edge_time += quarter;
        wait_until(edge_time);
        rxc = 1'b1;
        edge_time += quarter;
        wait_until(edge_time);
        rxd    = s.data[7:4];
        rx_ctl = s.dv ^ s.er;
        edge_time += quarter;
        wait_until(edge_time);
        rxc = 1'b0;
        edge_time += quarter;
        wait_until(edge_time);
        if (s.eof) frames_sent++;
      end
    end
  end

  // queue a frame, bytes from the destination address through the fcs
  task automatic send_frame(input byte unsigned bytes[$], input int gap,
                            input bit fcs = 0, input bit er = 0, input bit short_preamble = 0,
                            input bit bad_preamble = 0);
    frame_t  f;
    symbol_t s;
    int      preamble;
    int      last;
    f.bytes = bytes;
    last = f.bytes.size() - 1;
    if (fcs) f.bytes[last] = f.bytes[last] ^ 8'hff;
    f.fcs            = fcs;
    f.er             = er;
    f.short_preamble = short_preamble;
    frame_log.push_back(f);

    for (int i = 0; i < gap; i++) symbols.push_back('{8'h00, 1'b0, 1'b0, 1'b0, 1'b0});
    preamble = short_preamble ? 1 : 7;
    for (int i = 0; i < preamble; i++)
      symbols.push_back('{bad_preamble && i == preamble - 2 ? 8'h5d : 8'h55, 1'b1, 1'b0, i == 0, 1'b0});
    symbols.push_back('{8'hd5, 1'b1, 1'b0, 1'b0, 1'b0});
    for (int i = 0; i < f.bytes.size(); i++) begin
      s = '{f.bytes[i], 1'b1, 1'b0, 1'b0, i == f.bytes.size() - 1};
      if (er && i == f.bytes.size() / 2) begin
        s.data = 8'h0e;
        s.er   = 1'b1;
      end
      symbols.push_back(s);
    end
  endtask

  // the line is held idle with a frame start waiting
  function automatic bit held();
    return hold_start && symbols.size() != 0 && symbols[0].sof;
  endfunction

  task automatic wait_idle();
    while (symbols.size() != 0 || sending) @(negedge rxc or posedge stopped);
  endtask

  // A stopped clock cuts the frame on the wire, so whatever remains of it is
  // discarded and the line restarts idle.
  task automatic stop_clock();
    stopped = 1'b1;
    while (symbols.size() != 0 && !symbols[0].sof) void'(symbols.pop_front());
  endtask

  task automatic start_clock();
    stopped = 1'b0;
  endtask

  // port file of a test case
  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  task automatic play_file(input string path);
    int           fd, gap, fields, line_number, hi, lo;
    string        line, flags, hex, flag;
    byte unsigned bytes[$];
    bit           fcs, er, short_preamble;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "fs_rgmii_phy: cannot open %s", path);
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%d %s %s", gap, flags, hex);
      if (fields != 3 || gap < 12 || hex.len() % 2 != 0 || hex.len() < 8)
        $fatal(1, "fs_rgmii_phy: %s:%0d: cannot parse", path, line_number);

      fcs = 0;
      er = 0;
      short_preamble = 0;
      if (flags != "-") begin
        flags = {flags, ","};
        flag = "";
        for (int i = 0; i < flags.len(); i++)
          if (flags[i] != ",") flag = {flag, flags.substr(i, i)};
          else begin
            if (flag == "fcs")        fcs = 1;
            else if (flag == "er")    er = 1;
            else if (flag == "short") short_preamble = 1;
            else $fatal(1, "fs_rgmii_phy: %s:%0d: unknown flag %s", path, line_number, flag);
            flag = "";
          end
      end

      bytes.delete();
      for (int i = 0; i < hex.len(); i += 2) begin
        hi = hex_digit(hex[i]);
        lo = hex_digit(hex[i+1]);
        if (hi < 0 || lo < 0) $fatal(1, "fs_rgmii_phy: %s:%0d: bad hex", path, line_number);
        bytes.push_back(8'(hi * 16 + lo));
      end
      send_frame(bytes, gap, fcs, er, short_preamble);
    end
    $fclose(fd);
  endtask

endmodule
