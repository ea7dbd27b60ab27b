// Prefetch walk: clips each line span to the source frame and offers its tiles
//
// Tiles are offered column by column from the left, top to bottom within a
// column, which is roughly the order in which the line will need them. The
// slot of the next tile is worked out one step early so that the slot table
// read starts straight from a register.
module tile_cache_prefetch #(
    parameter int SLOT_BITS = 6
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     clear,

    input  logic                     span_valid,
    output logic                     span_ready,
    input  logic [15:0]              span_line,
    input  logic signed [13:0]       span_x0,
    input  logic signed [13:0]       span_x1,
    input  logic signed [13:0]       span_y0,
    input  logic signed [13:0]       span_y1,

    output logic                     tile_valid,
    output logic [7:0]               tile_x,
    output logic [7:0]               tile_y,
    output logic [SLOT_BITS-1:0]     tile_slot,
    output logic [15:0]              tile_line,
    input  logic                     tile_next,
    input  logic                     tile_drop
);

    function automatic logic [SLOT_BITS-1:0] slot_of(input logic [SLOT_BITS-1:0] tx,
                                                     input logic [SLOT_BITS-1:0] ty);
        return tx + (ty << 3) + (ty << 2);
    endfunction

    // Clip
    logic       span_empty;
    logic [7:0] first_x;
    logic [7:0] first_y;

    assign span_empty = (span_x1 < 14'sd0) || (span_x0 > 14'sd1919) || (span_x0 > span_x1)
                     || (span_y1 < 14'sd0) || (span_y0 > 14'sd1079) || (span_y0 > span_y1);
    assign first_x = (span_x0 < 14'sd0) ? 8'd0 : span_x0[10:3];
    assign first_y = (span_y0 < 14'sd0) ? 8'd0 : span_y0[10:3];

    // Walk
    logic [7:0] x_last;
    logic [7:0] y_first;
    logic [7:0] y_last;
    logic       span_take;
    logic       column_end;
    logic       span_end;

    assign span_ready = !tile_valid && !clear;
    assign span_take = span_valid && span_ready;
    assign column_end = tile_y == y_last;
    assign span_end = column_end && (tile_x == x_last);

    always_ff @(posedge clk) begin
        if (span_take) begin
            tile_line <= span_line;
            x_last <= (span_x1 > 14'sd1919) ? 8'd239 : span_x1[10:3];
            y_first <= first_y;
            y_last <= (span_y1 > 14'sd1079) ? 8'd134 : span_y1[10:3];
            tile_x <= first_x;
            tile_y <= first_y;
            tile_slot <= slot_of(first_x[SLOT_BITS-1:0], first_y[SLOT_BITS-1:0]);
        end else if (tile_next && !column_end) begin
            tile_y <= tile_y + 8'd1;
            tile_slot <= tile_slot + SLOT_BITS'(12);
        end else if (tile_next) begin
            tile_x <= tile_x + 8'd1;
            tile_y <= y_first;
            tile_slot <= slot_of(tile_x[SLOT_BITS-1:0] + SLOT_BITS'(1), y_first[SLOT_BITS-1:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_valid <= 1'b0;
        end else if (clear || tile_drop) begin
            tile_valid <= 1'b0;
        end else if (span_take) begin
            tile_valid <= !span_empty;
        end else if (tile_next && span_end) begin
            tile_valid <= 1'b0;
        end
    end

endmodule
