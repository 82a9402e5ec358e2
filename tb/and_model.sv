// Simulation model only: two-input AND cell of the kit for the project's own simulator runs.
module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
