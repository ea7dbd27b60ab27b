// Forward-difference stepping of one coordinate component along a line.
// The 42-bit accumulators are split at bit 16, and the upper 26 bits run one
// step behind the lower 16 with the carry in between held in a register, so a
// step needs only a 16-bit and a 26-bit add. The upper part of f already holds
// the rounded coordinate, because the +32768 is folded into the start value.
module patch_stepper (
    input  logic        clk,
    input  logic        load,
    input  logic        step,
    input  logic [19:0] start,
    input  logic [31:0] delta1,
    input  logic [29:0] delta2,
    input  logic [25:0] delta3,
    output logic [19:0] coord
);

    logic [25:0] value_high;
    logic [15:0] value_low;
    logic        value_carry;
    logic [25:0] delta1_high;
    logic [15:0] delta1_low;
    logic        delta1_carry;
    logic [25:0] delta2_high;
    logic [15:0] delta2_low;
    logic        delta2_carry;
    logic [25:0] delta3_held;
    logic [25:0] delta3_high;

    logic [15:0] value_low_in;
    logic [15:0] delta1_low_in;
    logic [15:0] delta2_low_in;
    logic [15:0] delta3_low_in;

    assign delta3_high = {{16{delta3_held[25]}}, delta3_held[25:16]};

    // A load takes the first lower step at once, so the upper part starts at f(0)
    assign value_low_in  = load ? 16'h8000 : value_low;
    assign delta1_low_in = load ? delta1[15:0] : delta1_low;
    assign delta2_low_in = load ? delta2[15:0] : delta2_low;
    assign delta3_low_in = load ? delta3[15:0] : delta3_held[15:0];

    // Lower part, one step ahead
    always_ff @(posedge clk) begin
        if (load || step) begin
            {value_carry, value_low}   <= {1'b0, value_low_in} + {1'b0, delta1_low_in};
            {delta1_carry, delta1_low} <= {1'b0, delta1_low_in} + {1'b0, delta2_low_in};
            {delta2_carry, delta2_low} <= {1'b0, delta2_low_in} + {1'b0, delta3_low_in};
        end
    end

    // Upper part
    always_ff @(posedge clk) begin
        if (load) begin
            value_high  <= {{6{start[19]}}, start};
            delta1_high <= {{10{delta1[31]}}, delta1[31:16]};
            delta2_high <= {{12{delta2[29]}}, delta2[29:16]};
            delta3_held <= delta3;
        end else if (step) begin
            value_high  <= value_high + delta1_high + {25'd0, value_carry};
            delta1_high <= delta1_high + delta2_high + {25'd0, delta1_carry};
            delta2_high <= delta2_high + delta3_high + {25'd0, delta2_carry};
        end
    end

    assign coord = value_high[19:0];

endmodule
