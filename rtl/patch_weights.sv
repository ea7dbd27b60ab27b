// Catmull-Rom row weights, scaled by 65,536, for line m of a patch
module patch_weights (
    input  logic [4:0]  line_in_patch,
    input  logic [1:0]  mesh_row,
    output logic [17:0] weight
);

    // {W3, W2, W1, W0}
    logic [3:0][17:0] weights;

    always_comb begin
        case (line_in_patch)
            5'd0:  weights = {18'sd0, 18'sd0, 18'sd65536, 18'sd0};
            5'd1:  weights = {-18'sd31, 18'sd1149, 18'sd65379, -18'sd961};
            5'd2:  weights = {-18'sd120, 18'sd2536, 18'sd64920, -18'sd1800};
            5'd3:  weights = {-18'sd261, 18'sd4143, 18'sd64177, -18'sd2523};
            5'd4:  weights = {-18'sd448, 18'sd5952, 18'sd63168, -18'sd3136};
            5'd5:  weights = {-18'sd675, 18'sd7945, 18'sd61911, -18'sd3645};
            5'd6:  weights = {-18'sd936, 18'sd10104, 18'sd60424, -18'sd4056};
            5'd7:  weights = {-18'sd1225, 18'sd12411, 18'sd58725, -18'sd4375};
            5'd8:  weights = {-18'sd1536, 18'sd14848, 18'sd56832, -18'sd4608};
            5'd9:  weights = {-18'sd1863, 18'sd17397, 18'sd54763, -18'sd4761};
            5'd10: weights = {-18'sd2200, 18'sd20040, 18'sd52536, -18'sd4840};
            5'd11: weights = {-18'sd2541, 18'sd22759, 18'sd50169, -18'sd4851};
            5'd12: weights = {-18'sd2880, 18'sd25536, 18'sd47680, -18'sd4800};
            5'd13: weights = {-18'sd3211, 18'sd28353, 18'sd45087, -18'sd4693};
            5'd14: weights = {-18'sd3528, 18'sd31192, 18'sd42408, -18'sd4536};
            5'd15: weights = {-18'sd3825, 18'sd34035, 18'sd39661, -18'sd4335};
            5'd16: weights = {-18'sd4096, 18'sd36864, 18'sd36864, -18'sd4096};
            5'd17: weights = {-18'sd4335, 18'sd39661, 18'sd34035, -18'sd3825};
            5'd18: weights = {-18'sd4536, 18'sd42408, 18'sd31192, -18'sd3528};
            5'd19: weights = {-18'sd4693, 18'sd45087, 18'sd28353, -18'sd3211};
            5'd20: weights = {-18'sd4800, 18'sd47680, 18'sd25536, -18'sd2880};
            5'd21: weights = {-18'sd4851, 18'sd50169, 18'sd22759, -18'sd2541};
            5'd22: weights = {-18'sd4840, 18'sd52536, 18'sd20040, -18'sd2200};
            5'd23: weights = {-18'sd4761, 18'sd54763, 18'sd17397, -18'sd1863};
            5'd24: weights = {-18'sd4608, 18'sd56832, 18'sd14848, -18'sd1536};
            5'd25: weights = {-18'sd4375, 18'sd58725, 18'sd12411, -18'sd1225};
            5'd26: weights = {-18'sd4056, 18'sd60424, 18'sd10104, -18'sd936};
            5'd27: weights = {-18'sd3645, 18'sd61911, 18'sd7945, -18'sd675};
            5'd28: weights = {-18'sd3136, 18'sd63168, 18'sd5952, -18'sd448};
            5'd29: weights = {-18'sd2523, 18'sd64177, 18'sd4143, -18'sd261};
            5'd30: weights = {-18'sd1800, 18'sd64920, 18'sd2536, -18'sd120};
            5'd31: weights = {-18'sd961, 18'sd65379, 18'sd1149, -18'sd31};
        endcase
    end

    assign weight = weights[mesh_row];

endmodule
