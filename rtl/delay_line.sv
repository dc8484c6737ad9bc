// ----------------------------------------------------------------------
// delay_line.sv: fixed-depth datapath delay, no reset
// ----------------------------------------------------------------------

module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : g_wire
    logic unused_clk;

    assign unused_clk = clk;
    assign out_data   = in_data;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign out_data = stage[DEPTH-1];
  end

endmodule
