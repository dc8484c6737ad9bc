// ----------------------------------------------------------------------
// control_delay.sv: fixed-depth control delay, synchronous reset
// ----------------------------------------------------------------------

module control_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : g_wire
    logic unused_clock_reset;

    assign unused_clock_reset = clk ^ rst;
    assign out_data           = in_data;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < DEPTH; i++) begin
          stage[i] <= '0;
        end
      end else begin
        stage[0] <= in_data;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign out_data = stage[DEPTH-1];
  end

endmodule
