// the synthesis script gives every top a RADIUS
module regulariser_term #(
    parameter int RADIUS = 5
) (
    input  logic        clk,
    input  logic [15:0] eps,
    input  logic [3:0]  gain,
    input  logic [9:0]  sg,
    output logic [15:0] regulariser
);

    logic [16:0] sum;

    assign sum = 17'(eps) + 17'(gain * sg);

    always_ff @(posedge clk) begin
        regulariser <= sum[16] ? 16'hFFFF : sum[15:0];
    end

endmodule
