// ----------------------------------------------------------------------
// delay_line.sv: fixed-depth datapath delay, no reset
// ----------------------------------------------------------------------

module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter int TAPS  = 1
) (
  input  logic                       clk,
  input  logic [WIDTH-1:0]           in_data,
  output logic [TAPS-1:0][WIDTH-1:0] out_data
);

  // out_data[j] is in_data delayed by DEPTH - j cycles
  if (DEPTH == 0) begin : g_wire
    logic unused_clk;

    assign unused_clk = clk;
    assign out_data   = in_data;
  end else begin : g_stages
    // Stages alternate between complemented and true data, the last one
    // complemented. The library flops have an inverted output only, so
    // each stage then takes the output of the one before without an
    // inverter, and out_data[0] is the last flop output itself.
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= (DEPTH % 2 == 1) ? ~in_data : in_data;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= ~stage[i-1];
      end
    end

    for (genvar j = 0; j < TAPS; j++) begin : g_taps
      assign out_data[j] = (j % 2 == 0) ? ~stage[DEPTH-1-j] : stage[DEPTH-1-j];
    end
  end

endmodule
