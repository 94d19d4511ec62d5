// Restoring divider for floor(2**31 / d) with 2**15 <= d < 2**16, one quotient bit a stage.
// The quotient is 2**16 only for d = 2**15, which the first stage settles with a compare,
// so the remaining sixteen bits take sixteen stages and a tag travels alongside.
module reciprocal #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic [15:0]          divisor,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [16:0]          quotient,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int STAGES = 16;

  logic [STAGES-1:1][15:0]        remainder;
  logic [STAGES-1:1][15:0]        divisor_stage;
  logic [STAGES:1][16:0]          partial;
  logic [STAGES:1][TAG_WIDTH-1:0] tag;
  logic                           power_of_two;

  assign power_of_two = divisor[14:0] == 15'd0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [15:0]          remainder_in;
    logic [15:0]          divisor_in;
    logic [16:0]          partial_in;
    logic [TAG_WIDTH-1:0] tag_stage;
    logic                 quotient_bit;

    // Leading quotient bit
    if (stage == 0) begin : g_first
      assign remainder_in = {~power_of_two, 15'd0};
      assign divisor_in = divisor;
      assign partial_in = {16'd0, power_of_two};
      assign tag_stage = tag_in;
    end else begin : g_next
      assign remainder_in = remainder[stage];
      assign divisor_in = divisor_stage[stage];
      assign partial_in = partial[stage];
      assign tag_stage = tag[stage];
    end

    // Restoring step. The remainder stays below d, so 2r - d fits 17 bits, and the
    // last stage needs only the compare.
    if (stage < STAGES - 1) begin : g_carry
      logic [16:0] difference;

      assign difference = {remainder_in, 1'b0} - {1'b0, divisor_in};
      assign quotient_bit = ~difference[16];

      always_ff @(posedge clk) begin
        remainder[stage+1] <= quotient_bit ? difference[15:0] : {remainder_in[14:0], 1'b0};
        divisor_stage[stage+1] <= divisor_in;
      end
    end else begin : g_last
      assign quotient_bit = {remainder_in, 1'b0} >= {1'b0, divisor_in};
    end

    always_ff @(posedge clk) begin
      partial[stage+1] <= 17'({partial_in, quotient_bit});
      tag[stage+1] <= tag_stage;
    end
  end

  assign quotient = partial[STAGES];
  assign tag_out = tag[STAGES];

endmodule
