// Source coordinates for every output pixel of a frame in block order, one a
// cycle, and a line span for the prefetcher up to 16 lines ahead of them.
// A set-up engine reads the sixteen mesh points of a line from the row buffer,
// one a cycle, and turns them into the line's cubic, which waits in a one-line
// buffer while the line before is stepped out. Span set-ups read only the two
// middle columns and run between stream set-ups. The decoder gets every read
// cycle that neither of them uses.
module patch_evaluator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        frame_begin,
    input  logic [5:0]  rows_decoded,
    output logic [5:0]  row_release,
    output logic        rb_read_req,
    output logic [8:0]  rb_read_addr,
    input  logic [31:0] rb_read_data,
    output logic        coord_valid,
    input  logic        coord_ready,
    output logic [19:0] coord_x,
    output logic [19:0] coord_y,
    output logic        coord_sof,
    output logic        coord_eob,
    output logic        coord_eof,
    output logic [15:0] coord_line,
    output logic        span_valid,
    input  logic        span_ready,
    output logic [15:0] span_line,
    output logic [13:0] span_x0,
    output logic [13:0] span_x1,
    output logic [13:0] span_y0,
    output logic [13:0] span_y1
);

    localparam logic [15:0] LAST_LINE = 16'd64799;

    // Start of frame
    logic [1:0] settle_count;
    logic       settled;

    // rows_decoded can still show the last frame for a cycle or two after
    // frame_begin, so set-ups wait until the decoder has cleared it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
        end else if (frame_begin) begin
            settle_count <= 2'd3;
        end else if (!settled) begin
            settle_count <= settle_count - 2'd1;
        end
    end

    assign settled = settle_count == 2'd0;

    // Line positions of the next stream and span set-ups
    logic        stream_start;
    logic        span_start;
    logic        span_skip;
    logic [15:0] span_position;
    logic [5:0]  stream_column;
    logic [5:0]  stream_row;
    logic [2:0]  stream_slot;
    logic [4:0]  stream_line_in_patch;
    logic        stream_done;
    logic [5:0]  span_column;
    logic [5:0]  span_row;
    logic [2:0]  span_slot;
    logic [4:0]  span_line_in_patch;
    logic        span_done;

    patch_line_counter u_stream_position (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (frame_begin),
        .step          (stream_start),
        .patch_column  (stream_column),
        .patch_row     (stream_row),
        .row_slot      (stream_slot),
        .line_in_patch (stream_line_in_patch),
        .done          (stream_done)
    );

    patch_line_counter u_span_position (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (frame_begin),
        .step          (span_start || span_skip),
        .patch_column  (span_column),
        .patch_row     (span_row),
        .row_slot      (span_slot),
        .line_in_patch (span_line_in_patch),
        .done          (span_done)
    );

    // Stream output handshake
    logic       transfer;
    logic       line_end;
    logic       load_line;
    logic       step_line;
    logic       next_valid;
    logic       setup_busy;
    logic       line_load;
    logic       first_line;
    logic [4:0] pixel;

    assign transfer  = coord_valid && coord_ready;
    assign line_end  = transfer && pixel == 5'd31;
    assign step_line = transfer && pixel != 5'd31;
    assign load_line = next_valid && (!coord_valid || line_end);

    // Set-up selection, stream first
    logic       job_active;
    logic       job_span;
    logic [3:0] job_index;
    logic       job_last;
    logic [5:0] job_column;
    logic [5:0] job_row;
    logic [2:0] job_slot;
    logic [4:0] job_line_in_patch;
    logic       stream_rows_ready;
    logic       span_rows_ready;
    logic       span_in_lead;
    logic       span_stale;
    logic       stream_wanted;
    logic       span_wanted;
    logic [1:0] span_reserved;

    assign stream_rows_ready = stream_row + 6'd3 < rows_decoded;
    assign span_rows_ready   = span_row + 6'd3 < rows_decoded;
    assign span_in_lead      = {1'b0, span_position} <= {1'b0, coord_line} + 17'd16;
    assign span_stale        = span_position < coord_line;

    assign stream_wanted = settled && !stream_done && stream_rows_ready && !setup_busy
                           && (!next_valid || load_line);
    assign span_wanted   = settled && !span_done && !span_stale && span_rows_ready && span_in_lead
                           && span_reserved != 2'd2;

    // A set-up starts only after the last read of the one before, which leaves
    // the decoder at least one read cycle per set-up.
    assign job_last     = job_span ? job_index == 4'd7 : job_index == 4'd15;
    assign stream_start = !job_active && stream_wanted;
    assign span_start   = !job_active && !stream_wanted && span_wanted;

    // A span the stream has already passed is of no use to the prefetcher, and
    // a lagging span set-up would hold back row_release, so it is dropped.
    assign span_skip = settled && !span_done && span_stale;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_position <= '0;
        end else if (frame_begin) begin
            span_position <= '0;
        end else if (span_start || span_skip) begin
            span_position <= span_position + 16'd1;
        end
    end

    // Next read
    logic       issue;
    logic       issue_span;
    logic [3:0] issue_index;
    logic [5:0] issue_column;
    logic [2:0] issue_slot;
    logic [4:0] issue_line_in_patch;
    logic [1:0] issue_mesh_column;
    logic [1:0] issue_mesh_row;
    logic [2:0] issue_slot_sum;
    logic [2:0] issue_slot_row;

    always_comb begin
        if (stream_start) begin
            issue_span          = 1'b0;
            issue_index         = 4'd0;
            issue_column        = stream_column;
            issue_slot          = stream_slot;
            issue_line_in_patch = stream_line_in_patch;
        end else if (span_start) begin
            issue_span          = 1'b1;
            issue_index         = 4'd0;
            issue_column        = span_column;
            issue_slot          = span_slot;
            issue_line_in_patch = span_line_in_patch;
        end else begin
            issue_span          = job_span;
            issue_index         = job_index;
            issue_column        = job_column;
            issue_slot          = job_slot;
            issue_line_in_patch = job_line_in_patch;
        end
    end

    assign issue = stream_start || span_start || job_active;

    // A stream set-up reads columns 0 to 3, a span set-up columns 1 and 2
    assign issue_mesh_column = issue_span ? {issue_index[2], !issue_index[2]} : issue_index[3:2];
    assign issue_mesh_row    = issue_index[1:0];
    assign issue_slot_sum    = issue_slot + {1'b0, issue_mesh_row};
    assign issue_slot_row    = issue_slot_sum >= 3'd5 ? issue_slot_sum - 3'd5 : issue_slot_sum;

    // Set-up in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            job_span   <= 1'b0;
            job_index  <= '0;
        end else if (frame_begin) begin
            job_active <= 1'b0;
        end else if (stream_start || span_start) begin
            job_active <= 1'b1;
            job_span   <= span_start;
            job_index  <= 4'd1;
        end else if (job_active) begin
            job_active <= !job_last;
            job_index  <= job_index + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (stream_start) begin
            job_column        <= stream_column;
            job_row           <= stream_row;
            job_slot          <= stream_slot;
            job_line_in_patch <= stream_line_in_patch;
        end else if (span_start) begin
            job_column        <= span_column;
            job_row           <= span_row;
            job_slot          <= span_slot;
            job_line_in_patch <= span_line_in_patch;
        end
    end

    // Read pipeline: port, macro access, data, sum, column, line
    logic       read_span;
    logic [1:0] read_column;
    logic [1:0] read_row;
    logic [4:0] read_line_in_patch;
    logic       access_valid;
    logic       access_span;
    logic [1:0] access_column;
    logic [1:0] access_row;
    logic [4:0] access_line_in_patch;
    logic       data_valid;
    logic       data_span;
    logic [1:0] data_column;
    logic [1:0] data_row;
    logic       sum_valid;
    logic       sum_span;
    logic [1:0] sum_column;
    logic [1:0] sum_row;
    logic       coef_load;
    logic       hold_load;
    logic       span_write;
    logic [1:0] coef_column;
    logic [17:0] access_weight;
    logic [17:0] data_weight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_read_req  <= 1'b0;
            access_valid <= 1'b0;
            data_valid   <= 1'b0;
            sum_valid    <= 1'b0;
            coef_load    <= 1'b0;
            hold_load    <= 1'b0;
            span_write   <= 1'b0;
            line_load    <= 1'b0;
        end else if (frame_begin) begin
            rb_read_req  <= 1'b0;
            access_valid <= 1'b0;
            data_valid   <= 1'b0;
            sum_valid    <= 1'b0;
            coef_load    <= 1'b0;
            hold_load    <= 1'b0;
            span_write   <= 1'b0;
            line_load    <= 1'b0;
        end else begin
            rb_read_req  <= issue;
            access_valid <= rb_read_req;
            data_valid   <= access_valid;
            sum_valid    <= data_valid;
            coef_load    <= sum_valid && sum_row == 2'd3 && !sum_span;
            hold_load    <= sum_valid && sum_row == 2'd3 && sum_column == 2'd1;
            span_write   <= sum_valid && sum_row == 2'd3 && sum_column == 2'd2 && sum_span;
            line_load    <= coef_load && coef_column == 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        rb_read_addr         <= {issue_slot_row, issue_column + {4'd0, issue_mesh_column}};
        read_span            <= issue_span;
        read_column          <= issue_mesh_column;
        read_row             <= issue_mesh_row;
        read_line_in_patch   <= issue_line_in_patch;
        access_span          <= read_span;
        access_column        <= read_column;
        access_row           <= read_row;
        access_line_in_patch <= read_line_in_patch;
        data_span            <= access_span;
        data_column          <= access_column;
        data_row             <= access_row;
        data_weight          <= access_weight;
        sum_span             <= data_span;
        sum_column           <= data_column;
        sum_row              <= data_row;
        coef_column          <= sum_column;
    end

    patch_weights u_weights (
        .line_in_patch (access_line_in_patch),
        .mesh_row      (access_row),
        .weight        (access_weight)
    );

    // Blends and line coefficients
    logic [1:0][19:0] blend;
    logic [1:0][19:0] blend_hold;
    logic [1:0][19:0] line_start;
    logic [1:0][31:0] line_delta1;
    logic [1:0][29:0] line_delta2;
    logic [1:0][25:0] line_delta3;

    patch_blend u_blend (
        .clk         (clk),
        .test_enable (test_enable),
        .point       (rb_read_data),
        .weight      (data_weight),
        .sum_first   (sum_row == 2'd0),
        .coef_load   (coef_load),
        .coef_column (coef_column),
        .hold_load   (hold_load),
        .line_load   (line_load),
        .blend       (blend),
        .blend_hold  (blend_hold),
        .line_start  (line_start),
        .line_delta1 (line_delta1),
        .line_delta2 (line_delta2),
        .line_delta3 (line_delta3)
    );

    // Stream output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_busy  <= 1'b0;
            next_valid  <= 1'b0;
            coord_valid <= 1'b0;
            pixel       <= '0;
            coord_line  <= '0;
            first_line  <= 1'b0;
            coord_sof   <= 1'b0;
            coord_eob   <= 1'b0;
            coord_eof   <= 1'b0;
        end else if (frame_begin) begin
            setup_busy  <= 1'b0;
            next_valid  <= 1'b0;
            coord_valid <= 1'b0;
            pixel       <= '0;
            coord_line  <= '0;
            first_line  <= 1'b1;
            coord_sof   <= 1'b0;
            coord_eob   <= 1'b0;
            coord_eof   <= 1'b0;
        end else begin
            if (stream_start) begin
                setup_busy <= 1'b1;
            end else if (line_load) begin
                setup_busy <= 1'b0;
            end

            if (line_load) begin
                next_valid <= 1'b1;
            end else if (load_line) begin
                next_valid <= 1'b0;
            end

            if (load_line) begin
                coord_valid <= 1'b1;
            end else if (line_end) begin
                coord_valid <= 1'b0;
            end

            if (line_end) begin
                coord_line <= coord_line + 16'd1;
            end

            if (load_line) begin
                pixel      <= 5'd0;
                first_line <= 1'b0;
                coord_sof  <= first_line;
                coord_eob  <= 1'b0;
                coord_eof  <= 1'b0;
            end else if (step_line) begin
                pixel      <= pixel + 5'd1;
                coord_sof  <= 1'b0;
                coord_eob  <= pixel == 5'd30 && coord_line[2:0] == 3'd7;
                coord_eof  <= pixel == 5'd30 && coord_line == LAST_LINE;
            end
        end
    end

    patch_stepper u_stepper_x (
        .clk    (clk),
        .load   (load_line),
        .step   (step_line),
        .start  (line_start[0]),
        .delta1 (line_delta1[0]),
        .delta2 (line_delta2[0]),
        .delta3 (line_delta3[0]),
        .coord  (coord_x)
    );

    patch_stepper u_stepper_y (
        .clk    (clk),
        .load   (load_line),
        .step   (step_line),
        .start  (line_start[1]),
        .delta1 (line_delta1[1]),
        .delta2 (line_delta2[1]),
        .delta3 (line_delta3[1]),
        .coord  (coord_y)
    );

    // Span of V1 and V2 in whole pixels, one larger on the far side for the bilinear neighbour
    logic [1:0][13:0] corner_low;
    logic [1:0][13:0] corner_high;

    for (genvar c = 0; c < 2; c++) begin : g_corner
        logic signed [13:0] corner1;
        logic signed [13:0] corner2;

        assign corner1 = blend_hold[c][19:6];
        assign corner2 = blend[c][19:6];
        assign corner_low[c]  = corner1 < corner2 ? corner1 : corner2;
        assign corner_high[c] = (corner1 < corner2 ? corner2 : corner1) + 14'sd1;
    end

    // Span queue of two entries, reserved with the line number when a span set-up starts
    logic             span_transfer;
    logic [1:0]       span_fill;
    logic             span_reserve_ptr;
    logic             span_write_ptr;
    logic             span_read_ptr;
    logic [1:0][15:0] span_entry_line;
    logic [1:0][55:0] span_entry;

    assign span_transfer = span_valid && span_ready;
    assign span_valid    = span_fill != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_reserved    <= '0;
            span_fill        <= '0;
            span_reserve_ptr <= 1'b0;
            span_write_ptr   <= 1'b0;
            span_read_ptr    <= 1'b0;
        end else if (frame_begin) begin
            span_reserved    <= '0;
            span_fill        <= '0;
            span_reserve_ptr <= 1'b0;
            span_write_ptr   <= 1'b0;
            span_read_ptr    <= 1'b0;
        end else begin
            span_reserved <= span_reserved + {1'b0, span_start} - {1'b0, span_transfer};
            span_fill     <= span_fill + {1'b0, span_write} - {1'b0, span_transfer};

            if (span_start) begin
                span_reserve_ptr <= !span_reserve_ptr;
            end

            if (span_write) begin
                span_write_ptr <= !span_write_ptr;
            end

            if (span_transfer) begin
                span_read_ptr <= !span_read_ptr;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (span_start) begin
            span_entry_line[span_reserve_ptr] <= span_position;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_span_entry
        logic entry_clk;
        logic [55:0] entry;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (span_write && span_write_ptr == 1'(e)),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= {corner_low[0], corner_high[0], corner_low[1], corner_high[1]};
        end

        assign span_entry[e] = entry;
    end

    assign span_line = span_entry_line[span_read_ptr];
    assign {span_x0, span_x1, span_y0, span_y1} = span_entry[span_read_ptr];

    // Rows still needed by a set-up in progress or the next one
    logic [5:0] stream_need;
    logic [5:0] span_need;

    assign stream_need = job_active && !job_span ? job_row : stream_row;
    assign span_need   = job_active && job_span ? job_row : span_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_release <= '0;
        end else if (frame_begin) begin
            row_release <= '0;
        end else begin
            row_release <= stream_need < span_need ? stream_need : span_need;
        end
    end

endmodule
