module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  // behavioural model: enable taken while the clock is low
  logic enable;

  always_latch
    if (!CLKI) enable = CE;

  assign CLKO = CLKI & enable;

endmodule
