// Output line position in block order, with the mesh row slot of its patch row
module patch_line_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        step,
    output logic [5:0]  patch_column,
    output logic [5:0]  patch_row,
    output logic [2:0]  row_slot,
    output logic [4:0]  line_in_patch,
    output logic        done
);

    logic short_patch;
    logic patch_end;
    logic row_end;
    logic frame_end;

    // Patch row 33 has three blocks
    assign short_patch = patch_row == 6'd33;
    assign patch_end   = short_patch ? line_in_patch == 5'd23 : line_in_patch == 5'd31;
    assign row_end     = patch_end && patch_column == 6'd59;
    assign frame_end   = row_end && short_patch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            patch_column  <= '0;
            patch_row     <= '0;
            row_slot      <= '0;
            line_in_patch <= '0;
            done          <= 1'b1;
        end else if (clear) begin
            patch_column  <= '0;
            patch_row     <= '0;
            row_slot      <= '0;
            line_in_patch <= '0;
            done          <= 1'b0;
        end else if (step && frame_end) begin
            done <= 1'b1;
        end else if (step) begin
            line_in_patch <= patch_end ? 5'd0 : line_in_patch + 5'd1;

            if (patch_end) begin
                patch_column <= row_end ? 6'd0 : patch_column + 6'd1;
            end

            if (row_end) begin
                patch_row <= patch_row + 6'd1;
                row_slot  <= row_slot == 3'd4 ? 3'd0 : row_slot + 3'd1;
            end
        end
    end

endmodule
