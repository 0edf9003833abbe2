// Simulation model of the kit's inverter for the project's own benches.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
