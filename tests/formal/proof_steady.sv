// a combinational output holds from one cycle to the next while its input
// holds, checked or taken as given
module proof_steady #(
  parameter int INPUT_WIDTH = 1,
  parameter int OUTPUT_WIDTH = 1,
  parameter bit ASSUMED = 1'b0,
  parameter bit ASSERTED = 1'b0
) (
  input  logic                    clk,
  input  logic [INPUT_WIDTH-1:0]  stage_input,
  input  logic [OUTPUT_WIDTH-1:0] stage_output
);

  logic                    started = 1'b0;
  logic [INPUT_WIDTH-1:0]  input_before = '0;
  logic [OUTPUT_WIDTH-1:0] output_before = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    input_before <= stage_input;
    output_before <= stage_output;
  end

  if (ASSERTED) begin : g_assert
    always_comb begin
      if (started && stage_input == input_before)
        assert (stage_output == output_before);
    end
  end

  if (ASSUMED) begin : g_assume
    always_comb begin
      if (started && stage_input == input_before)
        assume (stage_output == output_before);
    end
  end

endmodule
