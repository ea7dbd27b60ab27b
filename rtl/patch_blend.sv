// Vertical Catmull-Rom blend of the row buffer points for x and y, then the
// cubic's start value and forward differences for one output line. A point
// and its row weight arrive every cycle, four points make one column blend
// V, and the coefficients a3, a2 and a1 are gathered column by column so that
// the differences need one more stage after the last column.
module patch_blend (
    input  logic             clk,
    input  logic             test_enable,
    input  logic [31:0]      point,
    input  logic [17:0]      weight,
    input  logic             sum_first,
    input  logic             coef_load,
    input  logic [1:0]       coef_column,
    input  logic             hold_load,
    input  logic             line_load,
    output logic [1:0][19:0] blend,
    output logic [1:0][19:0] blend_hold,
    output logic [1:0][19:0] line_start,
    output logic [1:0][31:0] line_delta1,
    output logic [1:0][29:0] line_delta2,
    output logic [1:0][25:0] line_delta3
);

    logic coef_clk;
    logic hold_clk;
    logic line_clk;

    clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (coef_load),
        .test_enable (test_enable),
        .gated_clk   (coef_clk)
    );

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_load),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
    );

    // The weight is split at bit 9 so that each product is 16 x 10 bits
    logic signed [8:0] weight_high;
    logic signed [9:0] weight_low;

    assign weight_high = weight[17:9];
    assign weight_low  = {1'b0, weight[8:0]};

    for (genvar c = 0; c < 2; c++) begin : g_component
        logic signed [15:0] sample;
        logic signed [24:0] product_high;
        logic signed [24:0] product_low;
        logic signed [33:0] sum;
        logic signed [33:0] sum_base;
        logic signed [22:0] value;
        logic signed [22:0] value_x2;
        logic signed [22:0] value_x3;
        logic signed [22:0] value_x4;
        logic signed [22:0] value_x5;
        logic signed [22:0] delta3;
        logic signed [22:0] delta2;
        logic signed [20:0] delta1;
        logic signed [22:0] coef3;
        logic signed [22:0] coef2;
        logic signed [20:0] coef1;
        logic signed [19:0] hold;
        logic signed [31:0] coef3_wide;
        logic signed [31:0] coef2_wide;
        logic signed [31:0] coef1_wide;
        logic signed [19:0] start_q;
        logic signed [31:0] delta1_q;
        logic signed [29:0] delta2_q;
        logic signed [25:0] delta3_q;

        assign sample = point[16*c +: 16];

        // Products
        always_ff @(posedge clk) begin
            product_high <= sample * weight_high;
            product_low  <= sample * weight_low;
        end

        // Column sum with the rounding term
        assign sum_base = sum_first ? 34'sd8192 : sum;

        always_ff @(posedge clk) begin
            sum <= sum_base + {product_high, 9'd0} + {{9{product_low[24]}}, product_low};
        end

        assign blend[c] = sum[33:14];
        assign value    = {{3{sum[33]}}, sum[33:14]};
        assign value_x2 = value <<< 1;
        assign value_x3 = value_x2 + value;
        assign value_x4 = value <<< 2;
        assign value_x5 = value_x4 + value;

        // a3 = -V0 + 3 V1 - 3 V2 + V3, a2 = 2 V0 - 5 V1 + 4 V2 - V3, a1 = V2 - V0
        always_comb begin
            case (coef_column)
                2'd0: begin
                    delta3 = -value;
                    delta2 = value_x2;
                    delta1 = -21'(value);
                end
                2'd1: begin
                    delta3 = value_x3;
                    delta2 = -value_x5;
                    delta1 = '0;
                end
                2'd2: begin
                    delta3 = -value_x3;
                    delta2 = value_x4;
                    delta1 = 21'(value);
                end
                default: begin
                    delta3 = value;
                    delta2 = -value;
                    delta1 = '0;
                end
            endcase
        end

        always_ff @(posedge coef_clk) begin
            coef3 <= (coef_column == 2'd0 ? 23'sd0 : coef3) + delta3;
            coef2 <= (coef_column == 2'd0 ? 23'sd0 : coef2) + delta2;
            coef1 <= (coef_column == 2'd0 ? 21'sd0 : coef1) + delta1;
        end

        // V1, for the start value and the span
        always_ff @(posedge hold_clk) begin
            hold <= sum[33:14];
        end

        assign blend_hold[c] = hold;

        // e1 = a3 + 32 a2 + 1024 a1, e2 = 6 a3 + 64 a2, e3 = 6 a3
        assign coef3_wide = {{9{coef3[22]}}, coef3};
        assign coef2_wide = {{9{coef2[22]}}, coef2};
        assign coef1_wide = {{11{coef1[20]}}, coef1};

        always_ff @(posedge line_clk) begin
            start_q  <= hold;
            delta1_q <= coef3_wide + (coef2_wide <<< 5) + (coef1_wide <<< 10);
            delta2_q <= 30'((coef3_wide <<< 2) + (coef3_wide <<< 1) + (coef2_wide <<< 6));
            delta3_q <= 26'((coef3_wide <<< 2) + (coef3_wide <<< 1));
        end

        assign line_start[c]  = start_q;
        assign line_delta1[c] = delta1_q;
        assign line_delta2[c] = delta2_q;
        assign line_delta3[c] = delta3_q;
    end

endmodule
