module tb_secded;

  logic [63:0] data, fixed;
  logic [71:0] code, bad;
  logic [7:0]  syndrome;
  logic        single, double;
  int          errors = 0;
  int          checks = 0;

  fs_secded dut (
    .enc_data      (data),
    .enc_code      (code),
    .check_code    (bad),
    .check_syndrome(syndrome),
    .fix_word      (bad[63:0]),
    .fix_syndrome  (syndrome),
    .flag_syndrome (syndrome),
    .fix_data      (fixed),
    .fix_single    (single),
    .fix_double    (double)
  );

  task automatic check(string what, bit want_single, bit want_double, bit want_data);
    #1;
    checks++;
    if (single !== want_single || double !== want_double || (want_data && fixed !== data)) begin
      $display("ERROR %s: data %h code %h bad %h single %0d double %0d fixed %h",
               what, data, code, bad, single, double, fixed);
      errors++;
    end
  endtask

  initial begin
    // zero is a codeword
    data = '0;
    bad  = '0;
    #1;
    checks++;
    if (code !== '0) begin
      $display("ERROR zero data encodes to %h", code);
      errors++;
    end

    for (int n = 0; n < 200; n++) begin
      data = {$urandom, $urandom};
      #1;
      bad = code;
      check("clean", 0, 0, 1);
      for (int i = 0; i < 72; i++) begin
        bad = code ^ (72'(1) << i);
        check($sformatf("single bit %0d", i), 1, 0, 1);
      end
      for (int k = 0; k < 40; k++) begin
        int i = $urandom_range(71);
        int j = $urandom_range(71);
        if (i == j) continue;
        bad = code ^ (72'(1) << i) ^ (72'(1) << j);
        check($sformatf("bits %0d and %0d", i, j), 0, 1, 0);
      end
    end

    if (errors == 0) $display("PASS tb_secded: %0d checks", checks);
    else             $display("FAIL tb_secded: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
