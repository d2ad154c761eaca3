// Cells that the Liberty models leave out

// The clock gate's Liberty has no function. The enable latch is open while
// CLK is low. It is written with an edge list and a nonblocking update
// because Verilator, given the plain latch, left two gates of the tile
// closed with SE high.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(negedge CLK or posedge ENA or negedge ENA or posedge SE or negedge SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule

// The same gate in the other thresholds. Setup swaps put the tile's return
// gate in SLVT (tile-s13a), and its netlist then named a cell that the
// benches had no model for.
module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
