// Mesh encoder
//
// The encoder takes uploaded points one at a time and runs a short fixed
// program for each. An even point reads its row-above value back from the
// spare row-buffer words and codes its second difference, then the odd point
// three columns to its left is coded from five more row-buffer reads into an
// accumulator. A packer writes the codes as 32-bit words to the two code
// stores in turn, two cycles a code.
module mesh_encoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        upload_grant,
    input  logic        mesh_point_valid,
    input  logic [31:0] mesh_point,
    output logic        mesh_point_ready,
    output logic        mesh_valid,
    output logic [15:0] mesh_bits,
    output logic        ev_mesh_commit,
    output logic        ev_mesh_overflow,
    output logic        code0_enable,
    output logic        code0_write,
    output logic [8:0]  code0_addr,
    output logic [31:0] code0_wdata,
    output logic        code1_enable,
    output logic        code1_write,
    output logic [8:0]  code1_addr,
    output logic [31:0] code1_wdata,
    output logic        rb_write_enable,
    output logic [8:0]  rb_write_addr,
    output logic [31:0] rb_write_data,
    output logic        rb_read_enable,
    output logic [8:0]  rb_read_addr,
    input  logic [31:0] rb_read_data
);

    // Upload control
    logic        grant_q;
    logic        running;
    logic        busy;
    logic        all_taken;
    logic        restart;
    logic        accept;
    logic        program_done;
    logic        flush_now;

    logic [5:0]  column;
    logic [5:0]  row;
    logic [4:0]  step;
    logic        odd_second;

    assign restart = upload_grant && !grant_q;
    assign mesh_point_ready = upload_grant && running && !busy && !all_taken;
    assign accept = mesh_point_valid && mesh_point_ready;

    // Program decode
    logic        even_point;
    logic        odd_pending;
    logic        odd_mean;
    logic [5:0]  odd_column;
    logic [4:0]  odd_step;
    logic [4:0]  odd_reads;
    logic        odd_phase;

    logic        do_read_above;
    logic        do_write_point;
    logic        do_even_diff;
    logic        do_odd_read;
    logic        do_accumulate;
    logic        do_load;
    logic        load_odd;
    logic        load_x;
    logic        last_load;

    assign even_point = !column[0];
    assign odd_pending = odd_second || (even_point && column >= 6'd4);
    assign odd_mean = odd_second || column == 6'd4;
    assign odd_column = odd_second ? 6'd61 : column - 6'd3;
    assign odd_reads = odd_mean ? 5'd3 : 5'd5;
    assign odd_step = step - 5'd4;
    assign odd_phase = busy && odd_pending && step >= 5'd4;

    assign do_read_above = busy && even_point && !odd_second && step == 5'd0;
    assign do_write_point = busy && !odd_second && step == 5'd1;
    assign do_even_diff = busy && even_point && !odd_second && step == 5'd2;
    assign do_odd_read = odd_phase && odd_step < odd_reads;
    assign do_accumulate = odd_phase && odd_step >= 5'd2 && odd_step < odd_reads + 5'd2;

    always_comb begin
        do_load = 1'b0;
        load_odd = 1'b0;
        load_x = 1'b0;
        last_load = 1'b0;
        if (busy && even_point && !odd_second && step == 5'd3) begin
            do_load = 1'b1;
        end
        if (busy && even_point && !odd_second && step == 5'd5) begin
            do_load = 1'b1;
            load_x = 1'b1;
            last_load = !odd_pending;
        end
        if (odd_phase && odd_step == odd_reads + 5'd2) begin
            do_load = 1'b1;
            load_odd = 1'b1;
        end
        if (odd_phase && odd_step == odd_reads + 5'd4) begin
            do_load = 1'b1;
            load_odd = 1'b1;
            load_x = 1'b1;
            last_load = 1'b1;
        end
    end

    // An odd point is only stored. After the last even point of a row the odd
    // program runs once more for point 61.
    logic chain_second;

    assign chain_second = last_load && load_odd && column == 6'd62 && !odd_second;
    assign program_done = busy && ((!even_point && step == 5'd1) || (last_load && !chain_second));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_q <= 1'b0;
        end else begin
            grant_q <= upload_grant;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            busy <= 1'b0;
            all_taken <= 1'b0;
            column <= 6'd0;
            row <= 6'd0;
            step <= 5'd0;
            odd_second <= 1'b0;
        end else if (restart) begin
            running <= 1'b1;
            busy <= 1'b0;
            all_taken <= 1'b0;
            column <= 6'd0;
            row <= 6'd0;
            step <= 5'd0;
            odd_second <= 1'b0;
        end else if (!upload_grant || flush_now) begin
            running <= 1'b0;
            busy <= 1'b0;
        end else if (accept) begin
            busy <= 1'b1;
            step <= 5'd0;
            odd_second <= 1'b0;
        end else if (busy) begin
            if (chain_second) begin
                odd_second <= 1'b1;
                step <= 5'd4;
            end else begin
                step <= step + 5'd1;
            end
            if (program_done) begin
                busy <= 1'b0;
                if (column == 6'd62) begin
                    column <= 6'd0;
                    row <= row + 6'd1;
                    all_taken <= row == 6'd36;
                end else begin
                    column <= column + 6'd1;
                end
            end
        end
    end

    // Point register
    logic        point_clk;
    logic [31:0] point_q;

    clock_gate u_point_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        point_q <= mesh_point;
    end

    // Row buffer access, spare words 320 to 382 at 320 + column
    logic [5:0] odd_read_column;

    always_comb begin
        odd_read_column = odd_column;
        if (odd_mean) begin
            case (odd_step[2:0])
                3'd0:    odd_read_column = odd_column - 6'd1;
                3'd1:    odd_read_column = odd_column + 6'd1;
                default: odd_read_column = odd_column;
            endcase
        end else begin
            case (odd_step[2:0])
                3'd0:    odd_read_column = odd_column - 6'd3;
                3'd1:    odd_read_column = odd_column - 6'd1;
                3'd2:    odd_read_column = odd_column + 6'd1;
                3'd3:    odd_read_column = odd_column + 6'd3;
                default: odd_read_column = odd_column;
            endcase
        end
    end

    assign rb_read_enable = do_read_above || do_odd_read;
    assign rb_read_addr = {3'b101, do_read_above ? column : odd_read_column};
    assign rb_write_enable = do_write_point;
    assign rb_write_addr = {3'b101, column};
    assign rb_write_data = point_q;

    // Even point: second difference against the row above
    logic signed [15:0] point_y;
    logic signed [15:0] point_x;
    logic signed [15:0] above_y;
    logic signed [15:0] above_x;
    logic signed [17:0] reference_y;
    logic signed [17:0] reference_x;
    logic signed [17:0] delta_y;
    logic signed [17:0] delta_x;
    logic signed [17:0] previous_delta_y;
    logic signed [17:0] previous_delta_x;
    logic signed [18:0] even_value_y;
    logic signed [18:0] even_value_x;

    assign point_y = point_q[31:16];
    assign point_x = point_q[15:0];
    assign above_y = rb_read_data[31:16];
    assign above_x = rb_read_data[15:0];

    // Row 0 is taken against the nominal grid, later rows against the row above.
    always_comb begin
        if (row == 6'd0) begin
            reference_y = -18'sd512;
            reference_x = $signed({3'b000, column, 9'd0}) - 18'sd512;
        end else begin
            reference_y = 18'(above_y) + 18'sd512;
            reference_x = 18'(above_x);
        end
    end

    assign delta_y = 18'(point_y) - reference_y;
    assign delta_x = 18'(point_x) - reference_x;

    // Last even difference
    logic        delta_clk;
    logic signed [17:0] delta_y_q;
    logic signed [17:0] delta_x_q;

    clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (do_even_diff),
        .test_enable (test_enable),
        .gated_clk   (delta_clk)
    );

    always_ff @(posedge delta_clk) begin
        delta_y_q <= delta_y;
        delta_x_q <= delta_x;
    end

    assign previous_delta_y = column == 6'd0 ? 18'sd0 : delta_y_q;
    assign previous_delta_x = column == 6'd0 ? 18'sd0 : delta_x_q;
    // The coder takes minus the value, so the second difference is formed
    // the other way round.
    assign even_value_y = 19'(previous_delta_y) - 19'(delta_y);
    assign even_value_x = 19'(previous_delta_x) - 19'(delta_x);

    // Odd point accumulator
    // The sum is 8 + the predictor taps scaled by 16 - 16 p(odd), so that an
    // arithmetic shift by 4 gives minus the residual. The mean predictor at
    // columns 1 and 61 uses taps of 8, which rounds the same way.
    logic [2:0]  tap_index;
    logic        tap_first;
    logic        tap_eight;
    logic        tap_one;
    logic        tap_negate_one;
    logic        tap_minus_sixteen;

    assign tap_index = 3'(odd_step - 5'd2);
    assign tap_first = tap_index == 3'd0;

    always_comb begin
        tap_eight = 1'b0;
        tap_one = 1'b0;
        tap_negate_one = 1'b0;
        tap_minus_sixteen = 1'b0;
        if (odd_mean) begin
            case (tap_index)
                3'd0:    tap_eight = 1'b1;
                3'd1:    tap_eight = 1'b1;
                default: tap_minus_sixteen = 1'b1;
            endcase
        end else begin
            case (tap_index)
                3'd0: begin
                    tap_one = 1'b1;
                    tap_negate_one = 1'b1;
                end
                3'd1: begin
                    tap_eight = 1'b1;
                    tap_one = 1'b1;
                end
                3'd2: begin
                    tap_eight = 1'b1;
                    tap_one = 1'b1;
                end
                3'd3: begin
                    tap_one = 1'b1;
                    tap_negate_one = 1'b1;
                end
                default: tap_minus_sixteen = 1'b1;
            endcase
        end
    end

    logic        accumulator_clk;
    logic        accumulator_load;
    logic signed [21:0] accumulator_y;
    logic signed [21:0] accumulator_x;
    logic signed [21:0] accumulator_next_y;
    logic signed [21:0] accumulator_next_x;

    function automatic logic signed [21:0] tap_sum(
        input logic signed [21:0] base,
        input logic signed [15:0] sample,
        input logic               eight,
        input logic               one,
        input logic               negate_one,
        input logic               minus_sixteen
    );
        logic signed [21:0] wide;
        logic signed [21:0] coarse;
        logic signed [21:0] fine;
        wide = 22'(sample);
        coarse = 22'sd0;
        if (eight) begin
            coarse = wide <<< 3;
        end
        if (minus_sixteen) begin
            coarse = -(wide <<< 4);
        end
        fine = 22'sd0;
        if (one) begin
            fine = negate_one ? -wide : wide;
        end
        return base + coarse + fine;
    endfunction

    assign accumulator_load = do_even_diff || do_accumulate;

    always_comb begin
        if (do_even_diff) begin
            accumulator_next_y = 22'(even_value_y);
            accumulator_next_x = 22'(even_value_x);
        end else begin
            accumulator_next_y = tap_sum(tap_first ? 22'sd8 : accumulator_y, above_y,
                                 tap_eight, tap_one, tap_negate_one, tap_minus_sixteen);
            accumulator_next_x = tap_sum(tap_first ? 22'sd8 : accumulator_x, above_x,
                                 tap_eight, tap_one, tap_negate_one, tap_minus_sixteen);
        end
    end

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (accumulator_load),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        accumulator_y <= accumulator_next_y;
        accumulator_x <= accumulator_next_x;
    end

    // Signed Exp-Golomb of v = -w: u = 2|w| + (w >= 0), L = floor(log2 u)
    logic signed [21:0] load_source;
    logic signed [18:0] load_value;
    logic [17:0] load_magnitude;
    logic [18:0] load_code;
    logic [4:0]  load_zeros;

    assign load_source = load_x ? accumulator_x : accumulator_y;
    assign load_value = load_odd ? 19'(load_source >>> 4) : load_source[18:0];
    assign load_magnitude = load_value[18] ? 18'(-load_value) : load_value[17:0];
    assign load_code = {load_magnitude, !load_value[18]};

    always_comb begin
        load_zeros = 5'd0;
        for (int bit_index = 1; bit_index < 19; bit_index++) begin
            if (load_code[bit_index]) begin
                load_zeros = 5'(bit_index);
            end
        end
    end

    logic        code_clk;
    logic [18:0] code_bits;
    logic [4:0]  code_zeros;
    logic [1:0]  code_phase;

    clock_gate u_code_gate (
        .clk         (clk),
        .enable      (do_load),
        .test_enable (test_enable),
        .gated_clk   (code_clk)
    );

    always_ff @(posedge code_clk) begin
        code_bits <= load_code;
        code_zeros <= load_zeros;
    end

    // Packer: zeros first, then the L + 1 code bits
    localparam logic [1:0] PackIdle  = 2'd0;
    localparam logic [1:0] PackZeros = 2'd1;
    localparam logic [1:0] PackBits  = 2'd2;

    logic [31:0] pack_word;
    logic [4:0]  pack_fill;
    logic [9:0]  word_count;
    logic        store_full;
    logic [15:0] bit_count;
    logic [16:0] bit_sum;
    logic [5:0]  zero_fill;
    logic [5:0]  bits_fill;
    logic [5:0]  place_shift;
    logic [50:0] placed;
    logic        emit;
    logic [31:0] emit_word;
    logic [31:0] pack_word_next;
    logic [4:0]  pack_fill_next;
    logic        packer_busy;
    logic        pack_clk;
    logic        pack_load;

    assign zero_fill = {1'b0, pack_fill} + {1'b0, code_zeros};
    assign bits_fill = zero_fill + 6'd1;
    assign place_shift = 6'd50 - zero_fill;
    assign placed = {pack_word, 19'd0} | ({32'd0, code_bits} << place_shift);
    assign packer_busy = code_phase != PackIdle;
    assign bit_sum = {1'b0, bit_count} + {11'd0, code_zeros, 1'b1};
    assign flush_now = running && all_taken && !busy && !packer_busy;

    always_comb begin
        emit = 1'b0;
        emit_word = pack_word;
        pack_word_next = pack_word;
        pack_fill_next = pack_fill;
        if (code_phase == PackZeros) begin
            emit = zero_fill[5];
            pack_fill_next = zero_fill[4:0];
        end else if (code_phase == PackBits) begin
            if (bits_fill[5]) begin
                emit = 1'b1;
                emit_word = placed[50:19];
                pack_word_next = {placed[18:0], 13'd0};
            end else begin
                pack_word_next = placed[50:19];
            end
            pack_fill_next = bits_fill[4:0];
        end else if (flush_now && pack_fill != 5'd0) begin
            emit = 1'b1;
        end
    end

    // The word only changes when it is emitted or takes code bits.
    assign pack_load = restart || code_phase == PackBits || (code_phase == PackZeros && zero_fill[5]);

    clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (pack_load),
        .test_enable (test_enable),
        .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
        pack_word <= (restart || code_phase == PackZeros) ? 32'd0 : pack_word_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_phase <= PackIdle;
            pack_fill <= 5'd0;
            word_count <= 10'd0;
            store_full <= 1'b0;
            bit_count <= 16'd0;
        end else if (restart) begin
            code_phase <= PackIdle;
            pack_fill <= 5'd0;
            word_count <= 10'd0;
            store_full <= 1'b0;
            bit_count <= 16'd0;
        end else begin
            if (do_load) begin
                code_phase <= PackZeros;
            end else if (code_phase == PackZeros) begin
                code_phase <= PackBits;
            end else begin
                code_phase <= PackIdle;
            end
            pack_fill <= pack_fill_next;
            if (emit && !store_full) begin
                word_count <= word_count + 10'd1;
                store_full <= word_count == 10'd1023;
            end
            if (code_phase == PackZeros) begin
                bit_count <= bit_sum[16] ? 16'hffff : bit_sum[15:0];
            end
        end
    end

    // Code stores: word w goes to store w mod 2 at address w >> 1
    logic store_write;

    assign store_write = emit && !store_full;
    assign code0_enable = store_write && !word_count[0];
    assign code0_write = code0_enable;
    assign code0_addr = word_count[9:1];
    assign code0_wdata = emit_word;
    assign code1_enable = store_write && word_count[0];
    assign code1_write = code1_enable;
    assign code1_addr = word_count[9:1];
    assign code1_wdata = emit_word;

    // Commit
    logic overflow;

    assign overflow = bit_count > 16'd32768;
    assign mesh_bits = bit_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mesh_valid <= 1'b0;
            ev_mesh_commit <= 1'b0;
            ev_mesh_overflow <= 1'b0;
        end else begin
            ev_mesh_commit <= flush_now;
            ev_mesh_overflow <= flush_now && overflow;
            if (restart) begin
                mesh_valid <= 1'b0;
            end else if (flush_now) begin
                mesh_valid <= !overflow;
            end
        end
    end

    // Checks
    assert property (@(posedge clk)
        !(do_load && code_phase == PackZeros));

endmodule
