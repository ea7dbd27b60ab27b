`timescale 1ns/1ps
// Pahrump-warp top-level testbench, one run per +test=NAME
module pahrump_warp_tb;

    // Register map
    localparam logic [7:0] ID            = 8'h00;
    localparam logic [7:0] CTRL          = 8'h01;
    localparam logic [7:0] STATUS        = 8'h02;
    localparam logic [7:0] FLAGS         = 8'h03;
    localparam logic [7:0] SRC_BASE      = 8'h04;
    localparam logic [7:0] MESH_DATA     = 8'h05;
    localparam logic [7:0] MESH_BITS     = 8'h06;
    localparam logic [7:0] FRAME_COUNT   = 8'h07;
    localparam logic [7:0] SKIP_COUNT    = 8'h08;
    localparam logic [7:0] OVERRUN_COUNT = 8'h09;
    localparam logic [7:0] FILL_COUNT    = 8'h0A;
    localparam logic [7:0] MISS_COUNT    = 8'h0B;
    localparam logic [7:0] STALL_COUNT   = 8'h0C;
    localparam logic [7:0] DECODE_CYCLES = 8'h0D;

    localparam logic [31:0] ID_VALUE = 32'h5057_0001;

    // Register bits
    localparam logic [31:0] ENABLE        = 32'h1;
    localparam logic [31:0] UPLOAD_REQ    = 32'h2;
    localparam logic [31:0] BUSY          = 32'h1;
    localparam logic [31:0] UPLOAD_GRANT  = 32'h2;
    localparam logic [31:0] MESH_VALID    = 32'h4;
    localparam logic [31:0] MESH_OVERFLOW = 32'h1;
    localparam logic [31:0] MESH_REJECT   = 32'h2;
    localparam logic [31:0] FRAME_OVERRUN = 32'h4;
    localparam logic [31:0] AXI_ERROR     = 32'h8;

    localparam int MESH_POINTS = 2331;
    localparam int MESH_COLUMNS = 63;
    localparam int MESH_ROWS = 37;
    localparam int PROBE_POINT = 1000;
    localparam int STORE_BITS = 32768;
    localparam int DECODE_CODES = 504;
    localparam int DECODE_SLACK = 16;
    localparam int SATURATED_BITS = 65535;
    localparam int PATCH_ROW_PIXELS = 61440;
    localparam int FRAME_PIXELS = 1920 * 1080;
    localparam logic [1:0]  SLVERR = 2'b10;
    localparam logic [1:0]  DECERR = 2'b11;
    localparam logic [31:0] IMAGE0 = 32'h1000_0000;
    localparam logic [31:0] IMAGE1 = 32'h2000_0000;
    localparam realtime RESET_LENGTH = 200ns;

    // Clocks and resets
    real  clk_period = 9.0909;
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 9.0909;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // reg_clk starts off the clk grid, so the two never share an edge
    initial begin
        #3.7;
        forever #10 reg_clk = ~reg_clk;
    end

    // Design ports
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        frame_start = 1'b0;
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic [2:0]  m_axi_arsize;
    logic [1:0]  m_axi_arburst;
    logic [3:0]  m_axi_arcache;
    logic [2:0]  m_axi_arprot;
    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [63:0] m_axi_rdata;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast;
    logic        m_axi_rvalid;
    logic        m_axi_rready;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

    pahrump_warp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .frame_start   (frame_start),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    axi_memory_model u_memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arsize  (m_axi_arsize),
        .arburst (m_axi_arburst),
        .arcache (m_axi_arcache),
        .arprot  (m_axi_arprot),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready)
    );

    stream_checker u_stream (
        .clk    (clk),
        .rst_n  (rst_n),
        .tdata  (m_axis_tdata),
        .tvalid (m_axis_tvalid),
        .tready (m_axis_tready),
        .tuser  (m_axis_tuser),
        .tlast  (m_axis_tlast)
    );

    reg_driver u_host (
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .rst_n     (rst_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    // Run settings
    string       test_name;
    string       cases_dir = "tests/cases";
    bit          verbose = 0;
    int unsigned seed = 1;
    longint      watchdog_cycles = 1_500_000;
    int          end_stalls = 24;
    longint      cycle = 0;

    logic [31:0] mesh_words [MESH_POINTS];
    int          mesh_bits_expected = 0;
    bit          mesh_fits_expected = 0;
    int          upload_progress = 0;
    bit          upload_extra_point = 0;
    int          upload_resets = 0;

    task automatic fail(input string reason);
        $display("BENCH FAIL %s: %s (at %0t)", test_name, reason, $time);
        $finish;
    endtask

    always @(posedge clk) begin
        cycle++;
        if (cycle > watchdog_cycles)
            fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    end

    // The read data channel takes no beat while the core is in reset: m_axi_rready is low after
    // every clk edge with rst_n low and after the two edges that release the core's reset
    // synchronizer, which test_mode bypasses. Sampled 1 ns after the edge, as the netlist's flops
    // change on it.
    int release_edges = 0;

    always @(posedge clk) begin
        release_edges = rst_n ? release_edges + 1 : 0;
        #1;
        if (cycle > 2 && release_edges <= (test_mode ? 0 : 2) && m_axi_rready !== 1'b0)
            fail($sformatf("m_axi_rready %b at clk edge %0d of the core reset", m_axi_rready,
                           release_edges));
    end

    // Output backpressure
    bit          backpressure = 0;
    int unsigned backpressure_state = 1;
    int          stall_left = 0;

    function automatic int unsigned next_random();
        backpressure_state ^= backpressure_state << 13;
        backpressure_state ^= backpressure_state >> 17;
        backpressure_state ^= backpressure_state << 5;
        return backpressure_state;
    endfunction

    always @(posedge clk) begin
        if (backpressure) begin
            int unsigned draw;
            draw = next_random();
            if (stall_left > 0) begin
                stall_left--;
                m_axis_tready <= 1'b0;
            end else if (draw % 400 == 0) begin
                stall_left = 20 + int'(draw >> 24);
                m_axis_tready <= 1'b0;
            end else begin
                m_axis_tready <= draw[9:8] != 2'b00;
            end
        end
    end

    // Register access
    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        u_host.read(address, data);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        u_host.write(address, data);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] mask,
                                   input logic [31:0] value, input string what);
        logic [31:0] data;
        u_host.read(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                           what, address, data, value, mask));
    endtask

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Case files
    function automatic string case_file(input string name, input string kind);
        return {cases_dir, "/", name, ".", kind};
    endfunction

    task automatic load_mesh(input string name);
        int    file;
        int    count;
        int    rule_bits;
        string text;
        string verdict;
        logic [31:0] value;

        file = $fopen(case_file(name, "mesh"), "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", case_file(name, "mesh")));
            return;
        end
        count = 0;
        while ($fgets(text, file) > 0) begin
            if (text.len() < 2 || text.substr(0, 1) == "//")
                continue;
            if ($sscanf(text, "%h", value) != 1)
                continue;
            if (count == MESH_POINTS)
                fail($sformatf("%s holds more than %0d points", case_file(name, "mesh"), MESH_POINTS));
            mesh_words[count] = value;
            count++;
        end
        $fclose(file);
        if (count != MESH_POINTS)
            fail($sformatf("%s holds %0d points", case_file(name, "mesh"), count));

        // Bit count on one line, then fits or overflow
        file = $fopen(case_file(name, "bits"), "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", case_file(name, "bits")));
            return;
        end
        mesh_bits_expected = -1;
        verdict = "";
        while ($fgets(text, file) > 0) begin
            if (text.substr(0, 1) == "//")
                continue;
            if (mesh_bits_expected < 0)
                void'($sscanf(text, "%d", mesh_bits_expected));
            else if (verdict == "")
                void'($sscanf(text, "%s", verdict));
        end
        $fclose(file);
        if (mesh_bits_expected < 0 || !(verdict == "fits" || verdict == "overflow")) begin
            fail($sformatf("%s gives no bit count and verdict", case_file(name, "bits")));
            return;
        end
        mesh_fits_expected = verdict == "fits";
        if (mesh_fits_expected != (mesh_bits_expected <= STORE_BITS))
            fail($sformatf("%s: %0d bits disagrees with its verdict", case_file(name, "bits"),
                           mesh_bits_expected));
        rule_bits = mesh_code_bits();
        if (rule_bits != mesh_bits_expected)
            fail($sformatf("%s: %0d bits, the coding rules give %0d", case_file(name, "bits"),
                           mesh_bits_expected, rule_bits));
    endtask

    // Signed Exp-Golomb length of one value
    function automatic int code_length(input int value);
        int mapped;
        int zeros;
        mapped = value > 0 ? 2 * value - 1 : -2 * value;
        zeros = 0;
        while (((mapped + 1) >> (zeros + 1)) != 0)
            zeros++;
        return 2 * zeros + 1;
    endfunction

    // Code stream length of mesh_words under the coding rules, y and x alike.
    // The loops run over whole meshes, since Verilator unrolls short loops.
    function automatic int mesh_code_bits();
        int          bits;
        int          point [MESH_POINTS];
        int          shift [MESH_POINTS];
        int          above;
        int          column;
        int          row;
        int          step;
        int          predicted;
        int          value;
        logic [31:0] word;
        bits = 0;
        for (int component = 0; component < 2; component++) begin
            for (int index = 0; index < MESH_POINTS; index++) begin
                word = mesh_words[index];
                column = index % MESH_COLUMNS;
                row = index / MESH_COLUMNS;
                point[index] = component == 0 ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
                shift[index] = point[index] - ((component == 0 ? row : column) - 1) * 512;
            end

            // Even points against the row above, odd points against their neighbours
            for (int index = 0; index < MESH_POINTS; index++) begin
                column = index % MESH_COLUMNS;
                if (column % 2 == 0) begin
                    above = index >= MESH_COLUMNS ? shift[index - MESH_COLUMNS] : 0;
                    step = shift[index] - above;
                    if (column == 0) begin
                        value = step;
                    end else begin
                        above = index >= MESH_COLUMNS ? shift[index - MESH_COLUMNS - 2] : 0;
                        value = step - (shift[index - 2] - above);
                    end
                end else begin
                    if (column == 1 || column == MESH_COLUMNS - 2)
                        predicted = (point[index - 1] + point[index + 1] + 1) >>> 1;
                    else
                        predicted = (-point[index - 3] + 9 * point[index - 1] + 9 * point[index + 1]
                                     - point[index + 3] + 8) >>> 4;
                    value = point[index] - predicted;
                end
                bits += code_length(value);
            end
        end
        return bits;
    endfunction

    // Mesh of a whole-pixel mapping: output (X, Y) reads source pixel
    // (x_sign X + x_offset, y_sign Y + y_offset). Catmull-Rom reproduces a
    // linear mesh exactly, so every coordinate is a whole pixel.
    task automatic make_linear_mesh(input int x_sign, input int x_offset, input int y_sign,
                                    input int y_offset);
        int x;
        int y;
        for (int index = 0; index < MESH_POINTS; index++) begin
            x = x_sign * (index % MESH_COLUMNS - 1) * 512 + 16 * x_offset;
            y = y_sign * (index / MESH_COLUMNS - 1) * 512 + 16 * y_offset;
            if (x < -32768 || x > 32767 || y < -32768 || y > 32767)
                fail($sformatf("point %0d of the linear mesh outside 12.4", index));
            mesh_words[index] = {y[15:0], x[15:0]};
        end
        mesh_bits_expected = mesh_code_bits();
        mesh_fits_expected = mesh_bits_expected <= STORE_BITS;
    endtask

    // Points at both ends of the range in a checkerboard, so that nearly
    // every code is long and the bit count passes the 16 bits of MESH_BITS
    task automatic make_alternating_mesh();
        for (int index = 0; index < MESH_POINTS; index++)
            mesh_words[index] = (index % MESH_COLUMNS + index / MESH_COLUMNS) % 2 ? 32'h7FFF_7FFF
                                                                                 : 32'h8000_8000;
        mesh_bits_expected = mesh_code_bits();
        mesh_fits_expected = mesh_bits_expected <= STORE_BITS;
        if (mesh_bits_expected <= SATURATED_BITS)
            fail($sformatf("alternating mesh has only %0d bits", mesh_bits_expected));
    endtask

    // Mesh upload through MESH_DATA, with the commit checked against NAME.bits
    task automatic upload_mesh(input string name);
        load_mesh(name);
        upload_points(name);
    endtask

    // Upload of mesh_words, checked against the expected bit count
    task automatic upload_points(input string name);
        logic [31:0] data;
        logic [31:0] control;
        int          polls;

        read_register(CTRL, control);
        write_register(CTRL, control | UPLOAD_REQ);

        polls = 0;
        do begin
            read_register(STATUS, data);
            polls++;
            if (polls > 100)
                fail($sformatf("no UPLOAD_GRANT for %s, STATUS %h", name, data));
        end while (!(data & UPLOAD_GRANT));
        if (data & (MESH_VALID | BUSY))
            fail($sformatf("STATUS %h with the grant", data));

        upload_progress = 0;
        for (int point = 0; point < MESH_POINTS; point++) begin
            if (point == PROBE_POINT)
                expect_register(MESH_DATA, '1, point, "points written so far");
            if (point % 400 == 100 && point / 400 < upload_resets)
                write_point_through_reset(point, 4 + 40 * (point / 400));
            else
                write_register(MESH_DATA, mesh_words[point]);
            upload_progress = point + 1;
        end
        upload_resets = 0;

        // A point beyond the last is rejected and leaves the mesh alone
        if (upload_extra_point)
            write_register(MESH_DATA, ~mesh_words[0]);

        polls = 0;
        do begin
            read_register(CTRL, data);
            polls++;
            if (polls > 100)
                fail($sformatf("UPLOAD_REQ still set after the last point of %s", name));
        end while (data & UPLOAD_REQ);

        expect_register(STATUS, UPLOAD_GRANT | MESH_VALID | BUSY,
                        mesh_fits_expected ? MESH_VALID : 0, {name, " commit"});
        expect_register(FLAGS, MESH_OVERFLOW, mesh_fits_expected ? 0 : MESH_OVERFLOW,
                        {name, " MESH_OVERFLOW"});
        expect_register(MESH_BITS, '1,
                        mesh_bits_expected > SATURATED_BITS ? SATURATED_BITS : mesh_bits_expected,
                        {name, " MESH_BITS"});
        if (upload_extra_point) begin
            expect_register(FLAGS, MESH_REJECT, MESH_REJECT, {name, " point beyond the last"});
            write_register(FLAGS, MESH_REJECT);
            upload_extra_point = 0;
        end
        $display("%s: mesh uploaded, %0d bits, %s", name, mesh_bits_expected,
                 mesh_fits_expected ? string'("fits") : string'("overflow"));
    endtask

    // A point written into a register-side reset. The host reads MESH_DATA in the
    // first cycle after the reset and writes the point again if the core never took it.
    task automatic write_point_through_reset(input int point, input int delay_ns);
        logic [31:0] data;
        logic [31:0] count;
        reg_access_pkg::outcome_t outcome;
        fork
            u_host.access(1'b1, MESH_DATA, mesh_words[point], data, outcome);
            begin
                wait (reg_req);
                #(delay_ns * 1ns);
                apply_reset(0, 1);
            end
        join
        read_register(MESH_DATA, count);
        if (outcome == reg_access_pkg::TIMED_OUT)
            fail($sformatf("point %0d through a register-side reset timed out", point));
        if (count == point && outcome != reg_access_pkg::DONE)
            write_register(MESH_DATA, mesh_words[point]);
        else if (count != point + 1)
            fail($sformatf("point %0d through a register-side reset %0d ns in: %s, MESH_DATA %0d",
                           point, delay_ns, outcome.name(), count));
        $display("reg_rst_n %0d ns into point %0d: %s, the core had %s it", delay_ns, point,
                 outcome.name(), count == point ? string'("not taken") : string'("taken"));
    endtask

    // Frames
    task automatic pulse_frame_start();
        @(posedge clk);
        frame_start <= 1'b1;
        @(posedge clk);
        frame_start <= 1'b0;
    endtask

    task automatic start_frame(input string name, input int compare, input logic [31:0] base,
                               input bit write_base = 1);
        u_stream.load(case_file(name, "expect"));
        arm_frame(name, compare, base, write_base);
    endtask

    // Frame start with the stream checker already loaded or mapped
    task automatic arm_frame(input string name, input int compare, input logic [31:0] base,
                             input bit write_base = 1);
        if (write_base)
            write_register(SRC_BASE, base);
        u_memory.allowed_base = base;
        u_memory.restrict_image = 1;
        u_stream.start_frame(compare);
        pulse_frame_start();
        expect_register(STATUS, BUSY, BUSY, {name, " frame accepted"});
    endtask

    // Time-out of cycles_per_pixel a pixel, plus the frame start-up
    task automatic wait_pixels(input int count, input int cycles_per_pixel = 40);
        longint limit;
        limit = longint'(cycles_per_pixel) * (count - u_stream.pixels) + 20000;
        while (u_stream.pixels < count) begin
            @(posedge clk);
            limit--;
            if (limit == 0)
                fail($sformatf("stream stopped at pixel %0d of %0d", u_stream.pixels, count));
        end
    endtask

    // FILL_COUNT against the bursts the memory accepted during the read
    task automatic check_fill_count(input string what);
        int          accepted_before;
        logic [31:0] data;
        accepted_before = u_memory.bursts_accepted;
        read_register(FILL_COUNT, data);
        if (int'(data) < accepted_before - 1 || int'(data) > u_memory.bursts_accepted + 1)
            fail($sformatf("%s: FILL_COUNT %0d, memory accepted %0d to %0d bursts", what, data,
                           accepted_before, u_memory.bursts_accepted));
    endtask

    task automatic report_counters(input string what);
        logic [31:0] fills;
        logic [31:0] misses;
        logic [31:0] stalls;
        logic [31:0] decode;
        read_register(FILL_COUNT, fills);
        read_register(MISS_COUNT, misses);
        read_register(STALL_COUNT, stalls);
        read_register(DECODE_CYCLES, decode);
        $display("%s: %0d pixels, FILL_COUNT %0d, MISS_COUNT %0d, STALL_COUNT %0d, DECODE_CYCLES %0d",
                 what, u_stream.pixels, fills, misses, stalls, decode);
        $display("%s: at most %0d bursts outstanding", what, u_memory.most_outstanding);
    endtask

    // A frame in progress with nothing unusual raised
    task automatic expect_clean_frame(input string what);
        expect_register(STATUS, '1, BUSY | MESH_VALID, what);
        expect_register(FLAGS, '1, 0, what);
        expect_register(FRAME_COUNT, '1, 0, what);
        expect_register(OVERRUN_COUNT, '1, 0, what);
        check_fill_count(what);
    endtask

    // Resets
    task automatic apply_reset(input bit core, input bit register_side);
        if (core)
            rst_n = 1'b0;
        if (register_side)
            reg_rst_n = 1'b0;
        #(RESET_LENGTH);
        if (core)
            rst_n = 1'b1;
        if (register_side)
            reg_rst_n = 1'b1;
    endtask

    task automatic start_up();
        #(RESET_LENGTH);
        u_host.judging = 1;
        u_stream.judging = 1;
        u_memory.judging = 1;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        expect_register(ID, '1, ID_VALUE, "ID after power-on reset");
        expect_register(STALL_COUNT, '1, 0, "STALL_COUNT after power-on reset");
    endtask

    // Keystone and steep runs with the stream always ready
    task automatic run_throughput(input string name, input string figure);
        longint cycles;
        upload_mesh(name);
        write_register(CTRL, ENABLE);
        start_frame(name, 30000, IMAGE0);
        wait_pixels(30000);
        cycles = u_stream.compare_end_cycle - u_stream.first_cycle;
        $display("FIGURE %s %0d", figure, (1000 * 29999) / cycles);
        report_counters(name);
        expect_clean_frame(name);
        if (name == "keystone15")
            expect_prefetch(name, (1000 * 29999) / cycles);
    endtask

    // The specification's sustained rate, and a prefetcher that leaves only the cold start to the demand path
    task automatic expect_prefetch(input string what, input longint rate);
        logic [31:0] misses;
        if (rate < 950)
            fail($sformatf("%s: %0d pixels a kilocycle, below 950", what, rate));
        read_register(MISS_COUNT, misses);
        if (misses > 16)
            fail($sformatf("%s: MISS_COUNT %0d, more than the 16 a cold start allows", what, misses));
    endtask

    task automatic run_backpressure();
        logic [31:0] stalls;
        backpressure = 1;
        backpressure_state = seed * 32'h9E37_79B9 + 1;
        u_memory.random_arready = 1;
        u_memory.random_gaps = 1;
        u_memory.random_state = seed * 32'h85EB_CA6B + 7;
        upload_mesh("keystone15");
        write_register(CTRL, ENABLE);
        start_frame("keystone15", 8192, IMAGE0);
        wait_pixels(8192);
        report_counters("keystone15 with backpressure");
        $display("stream waited %0d cycles on tready", u_stream.waiting_cycles);
        read_register(STALL_COUNT, stalls);
        if (stalls == 0)
            fail("STALL_COUNT stays zero under output backpressure");
        expect_clean_frame("backpressure");
    endtask

    task automatic run_single(input string name, input int cycles_per_pixel);
        upload_mesh(name);
        write_register(CTRL, ENABLE);
        start_frame(name, 8192, IMAGE0);
        wait_pixels(8192, cycles_per_pixel);
        report_counters(name);
        expect_clean_frame(name);
    endtask

    // Border case, then a mesh mirrored top to bottom whose first lines lie
    // below the frame and whose first columns lie left of it. The offset of
    // -33 puts the corners of patch 1 on x = -1, where the prefetcher's left
    // clip must still start at tile column 0.
    task automatic run_border();
        run_single("border", 40);

        apply_reset(1, 0);
        expect_register(STATUS, '1, 0, "after core reset");
        make_linear_mesh(1, -33, -1, 1100);
        upload_points("mirrored");
        write_register(CTRL, ENABLE);
        u_stream.map(1, -33, -1, 1100, 1);
        arm_frame("mirrored", 8192, IMAGE1);
        wait_pixels(8192);
        report_counters("mirrored");
        expect_clean_frame("mirrored");
    endtask

    // Identity mesh with three tiles answering with errors
    task automatic run_axi_error();
        u_memory.set_response(1, 0, SLVERR);
        u_memory.set_response(3, 1, DECERR);
        u_memory.set_response(0, 2, SLVERR);
        upload_mesh("axierr");
        write_register(CTRL, ENABLE);
        start_frame("axierr", 8192, IMAGE0);
        wait_pixels(8192);
        report_counters("axierr");
        if (u_memory.error_beats == 0)
            fail("no error tile was fetched");
        expect_register(FLAGS, '1, AXI_ERROR, "AXI_ERROR after error responses");
        write_register(FLAGS, ~AXI_ERROR);
        expect_register(FLAGS, '1, AXI_ERROR, "FLAGS after writing zero to AXI_ERROR");
        write_register(FLAGS, AXI_ERROR);
        expect_register(FLAGS, '1, 0, "FLAGS after clearing AXI_ERROR");
        expect_register(STATUS, '1, BUSY | MESH_VALID, "axierr frame still running");
        check_fill_count("axierr");
    endtask

    // Longest codes, then the decode rate on short codes
    task automatic run_codes();
        logic [31:0] decode;
        upload_mesh("longcodes");
        write_register(CTRL, ENABLE);
        start_frame("longcodes", 8192, IMAGE0);
        wait_pixels(8192, 100);
        report_counters("longcodes");
        expect_clean_frame("longcodes");

        // A frame cannot end in time, so a core reset clears the way
        apply_reset(1, 0);
        expect_register(STATUS, '1, 0, "after core reset");
        upload_mesh("identity");
        write_register(CTRL, ENABLE);
        start_frame("identity", 1024, IMAGE0);
        wait_pixels(1024);
        read_register(DECODE_CYCLES, decode);
        $display("FIGURE decode_cycles %0d", decode);
        if (decode < DECODE_CODES || decode > DECODE_CODES + DECODE_SLACK)
            fail($sformatf("DECODE_CYCLES %0d on the identity mesh, %0d to %0d expected", decode,
                           DECODE_CODES, DECODE_CODES + DECODE_SLACK));
        expect_clean_frame("identity after longcodes");
    endtask

    // Upload rules and frame control
    task automatic run_control();
        logic [31:0] data;
        logic [31:0] skips;
        int          skips_expected;
        int          race_ns;
        logic [7:0]  unmapped [6] = '{8'h0E, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};

        // Identity and address decoding
        write_register(ID, 32'h0);
        expect_register(ID, '1, ID_VALUE, "ID after a write");
        foreach (unmapped[index]) begin
            write_register(unmapped[index], 32'hFFFF_FFFF);
            expect_register(unmapped[index], '1, 0, "unmapped address");
        end
        write_register(SRC_BASE, 32'h1234_56FF);
        expect_register(SRC_BASE, '1, 32'h1234_5600, "SRC_BASE low byte");
        expect_register(STATUS, '1, 0, "STATUS with no mesh");
        expect_register(MESH_BITS, '1, 0, "MESH_BITS with no mesh");

        // MESH_DATA without the grant
        write_register(MESH_DATA, 32'h0123_4567);
        expect_register(FLAGS, '1, MESH_REJECT, "MESH_DATA write without grant");
        write_register(FLAGS, 32'h0);
        expect_register(FLAGS, '1, MESH_REJECT, "FLAGS after writing zero");
        write_register(FLAGS, MESH_REJECT);
        expect_register(FLAGS, '1, 0, "FLAGS after clearing MESH_REJECT");

        // Frame starts with ENABLE low, then with no valid mesh
        write_register(CTRL, 0);
        pulse_frame_start();
        expect_register(SKIP_COUNT, '1, 0, "frame start with ENABLE low");
        write_register(CTRL, ENABLE);
        expect_register(CTRL, '1, ENABLE, "CTRL");
        pulse_frame_start();
        expect_register(SKIP_COUNT, '1, 1, "frame start with no mesh");
        expect_register(STATUS, '1, 0, "STATUS after a skipped frame");

        // Overflowing mesh
        upload_mesh("overflow");
        if (mesh_fits_expected)
            fail("the overflow case fits the store");
        pulse_frame_start();
        expect_register(SKIP_COUNT, '1, 2, "frame start after an overflowed mesh");
        write_register(FLAGS, MESH_OVERFLOW);
        expect_register(FLAGS, '1, 0, "FLAGS after clearing MESH_OVERFLOW");

        // MESH_BITS holds at its top value
        make_alternating_mesh();
        upload_points("alternating");
        write_register(FLAGS, MESH_OVERFLOW);

        // Abandoned upload
        write_register(CTRL, ENABLE | UPLOAD_REQ);
        expect_register(STATUS, '1, UPLOAD_GRANT, "grant for an upload to abandon");
        for (int point = 0; point < 10; point++)
            write_register(MESH_DATA, 32'h0000_0000);
        expect_register(MESH_DATA, '1, 10, "points written before abandoning");
        write_register(CTRL, ENABLE);
        expect_register(STATUS, '1, 0, "STATUS after an abandoned upload");
        expect_register(FLAGS, '1, 0, "FLAGS after an abandoned upload");
        write_register(MESH_DATA, 32'h0);
        expect_register(FLAGS, '1, MESH_REJECT, "MESH_DATA after abandoning");
        write_register(FLAGS, MESH_REJECT);

        // Frame starts during an upload are skipped
        upload_extra_point = 1;
        fork
            upload_mesh("keystone15");
            begin
                wait (upload_progress >= 300);
                pulse_frame_start();
                wait (upload_progress >= 2000);
                pulse_frame_start();
            end
        join
        expect_register(SKIP_COUNT, '1, 4, "frame starts during the upload");
        expect_register(FLAGS, '1, 0, "FLAGS after the upload");

        // Upload request and frame start close together
        if (!$value$plusargs("race_ns=%d", race_ns))
            race_ns = 40;
        u_stream.load(case_file("keystone15", "expect"));
        write_register(SRC_BASE, IMAGE0);
        u_memory.allowed_base = IMAGE0;
        u_memory.restrict_image = 1;
        u_stream.start_frame(4096);
        // The frame start is driven 1 ns after the clock edge: driven at the edge, it raced
        // with the block in the Yosys-read model of sign-off's mutant check at 8.6957 ns, which
        // then missed the pulse at race_ns 40 to 44 (neither frame nor skip).
        fork
            write_register(CTRL, ENABLE | UPLOAD_REQ);
            begin
                wait (reg_req);
                #(race_ns * 1ns);
                @(posedge clk);
                #(1ns) frame_start <= 1'b1;
                @(posedge clk);
                #(1ns) frame_start <= 1'b0;
            end
        join
        read_register(STATUS, data);
        read_register(SKIP_COUNT, skips);
        if (data & BUSY) begin
            $display("upload request met frame start: frame accepted");
            if (data & UPLOAD_GRANT)
                fail("UPLOAD_GRANT while BUSY");
            if (skips != 4)
                fail("SKIP_COUNT moved although the frame was accepted");
            skips_expected = 4;
        end else if (data & UPLOAD_GRANT) begin
            $display("upload request met frame start: upload granted first");
            if (skips != 5)
                fail("frame start after the grant was not counted as skipped");
            skips_expected = 5;
            u_stream.running = 0;
            write_register(CTRL, ENABLE);
            upload_mesh("keystone15");
            start_frame("keystone15", 4096, IMAGE0);
            write_register(CTRL, ENABLE | UPLOAD_REQ);
        end else begin
            fail($sformatf("STATUS %h: neither frame nor grant", data));
        end

        // Inside the frame: upload request waits, overrun, reject, new SRC_BASE
        wait_pixels(200);
        write_register(SRC_BASE, IMAGE1);
        expect_register(SRC_BASE, '1, IMAGE1, "SRC_BASE written during the frame");
        pulse_frame_start();
        expect_register(OVERRUN_COUNT, '1, 1, "frame start during a frame");
        write_register(MESH_DATA, 32'h0);
        expect_register(FLAGS, '1, MESH_REJECT | FRAME_OVERRUN, "FLAGS inside the frame");
        for (int poll = 0; poll < 20; poll++) begin
            expect_register(STATUS, '1, BUSY | MESH_VALID, "no grant while BUSY");
            wait_clk(50);
        end
        expect_register(CTRL, '1, ENABLE | UPLOAD_REQ, "upload request held during the frame");
        wait_pixels(4096);
        expect_register(SKIP_COUNT, '1, skips_expected, "SKIP_COUNT at the end");
        expect_register(FRAME_COUNT, '1, 0, "FRAME_COUNT inside the first frame");
        check_fill_count("control");
    endtask

    // One reset of the given kind at one point of one register access
    typedef enum int {
        CORE_RESET,
        REGISTER_RESET,
        BOTH_RESETS
    } reset_kind_t;

    task automatic reset_during_access(input reset_kind_t kind, input bit write_access,
                                       input int cycles, input real phase, input int index);
        logic [31:0] old_base;
        logic [31:0] new_base;
        logic [31:0] data;
        logic [31:0] base;
        logic [31:0] control;
        reg_access_pkg::outcome_t outcome;
        int          acks_before;
        bit          acked_before;
        bit          acked_in_reset;
        string       what;

        old_base = 32'h1000_0000 | (index << 8);
        new_base = 32'h2000_0000 | (index << 8);
        what = $sformatf("%s during %s, cycle %0d + %.1f ns", kind.name(),
                         write_access ? string'("write") : string'("read"), cycles, phase);
        if (verbose)
            $display("%s", what);
        write_register(SRC_BASE, old_base);
        write_register(CTRL, ENABLE);

        acks_before = u_host.acks;
        fork
            u_host.access(write_access, write_access ? SRC_BASE : ID, new_base, data, outcome);
            begin
                // reg_req rises 1 ns after the edge that starts the access
                wait (reg_req);
                #(cycles * 20ns + phase * 1ns - 1ns);
                acked_before = u_host.acks != acks_before;
                apply_reset(kind != REGISTER_RESET, kind != CORE_RESET);
                acked_in_reset = u_host.acks != acks_before;
            end
        join

        // The next access starts at the first reg_clk edge after the reset
        read_register(SRC_BASE, base);
        read_register(CTRL, control);

        if (outcome == reg_access_pkg::TIMED_OUT)
            fail({what, ": access timed out"});
        if (!write_access && outcome == reg_access_pkg::DONE && data !== ID_VALUE)
            fail($sformatf("%s: read returned %h", what, data));

        case (kind)
            CORE_RESET: begin
                // An acknowledge that the host saw before the core was up again completes the
                // access, which the reset then undoes. Otherwise the access runs again.
                if (outcome != reg_access_pkg::DONE)
                    fail({what, ": held access not acknowledged"});
                if (control !== 0)
                    fail($sformatf("%s: CTRL %h after the reset", what, control));
                if (write_access && base !== (acked_in_reset ? 32'h0 : new_base))
                    fail($sformatf("%s: SRC_BASE %h, acknowledged %s the reset", what, base,
                                   acked_in_reset ? string'("before the end of") : string'("after")));
                if (!write_access && base !== 0)
                    fail($sformatf("%s: SRC_BASE %h after the reset", what, base));
            end
            REGISTER_RESET: begin
                if (acked_before != (outcome == reg_access_pkg::DONE))
                    fail({what, ": acknowledged after the register-side reset"});
                if (control !== ENABLE)
                    fail($sformatf("%s: CTRL %h changed", what, control));
                if (write_access && acked_before && base !== new_base)
                    fail($sformatf("%s: SRC_BASE %h after an acknowledged write", what, base));
                if (write_access && base !== new_base && base !== old_base)
                    fail($sformatf("%s: SRC_BASE %h, neither old nor new", what, base));
                if (!write_access && base !== old_base)
                    fail($sformatf("%s: SRC_BASE %h changed by a read", what, base));
            end
            BOTH_RESETS: begin
                if (acked_before != (outcome == reg_access_pkg::DONE))
                    fail({what, ": acknowledged after the resets"});
                if (control !== 0 || base !== 0)
                    fail($sformatf("%s: CTRL %h, SRC_BASE %h after the reset", what, control, base));
            end
        endcase
    endtask

    // Every reg_clk cycle of a transfer and three phases within it
    task automatic sweep_resets(input reset_kind_t kind);
        real phases [3] = '{2.5, 9.0, 15.5};
        int  index;
        index = 0;
        for (int write_access = 0; write_access < 2; write_access++)
            for (int cycles = 0; cycles < 10; cycles++)
                foreach (phases[p]) begin
                    reset_during_access(kind, write_access[0], cycles, phases[p], index);
                    index++;
                end
        $display("%s: %0d resets during register accesses", kind.name(), index);
        expect_register(ID, '1, ID_VALUE, "ID after the sweep");
    endtask

    // rst_n one or four cycles after an acknowledge that the host saw but
    // still holds reg_req for. The access stays complete and is not run again.
    task automatic reset_during_hold();
        int          delays [2] = '{1, 4};
        logic [31:0] data;
        logic [31:0] base;
        reg_access_pkg::outcome_t outcome;
        string       what;

        foreach (delays[d])
            for (int write_access = 0; write_access < 2; write_access++) begin
                what = $sformatf("rst_n %0d cycles into a held %s", delays[d],
                                 write_access ? string'("write") : string'("read"));
                write_register(SRC_BASE, IMAGE0);
                u_host.release_cycles = 24;
                fork
                    u_host.access(write_access[0], write_access ? SRC_BASE : ID, IMAGE1, data,
                                  outcome);
                    begin
                        wait (reg_ack);
                        #(delays[d] * 20ns);
                        apply_reset(1, 0);
                    end
                join
                u_host.release_cycles = 0;
                if (outcome != reg_access_pkg::DONE)
                    fail($sformatf("%s: access ended %s", what, outcome.name()));
                if (!write_access && data !== ID_VALUE)
                    fail($sformatf("%s: read returned %h", what, data));
                read_register(SRC_BASE, base);
                if (base !== 0)
                    fail($sformatf("%s: SRC_BASE %h, the access ran again", what, base));
            end
        $display("rst_n during a held request: %0d resets", 2 * $size(delays));
    endtask

    // Wait for a burst part-way through its beats, with as many bursts
    // behind it as the design keeps in flight within a few thousand cycles
    task automatic wait_mid_burst();
        int waited;
        int wanted;
        wanted = 4;
        waited = 0;
        while (!(u_memory.beat >= 4 && u_memory.beat <= 28
                 && u_memory.bursts_accepted - u_memory.bursts_done >= wanted)) begin
            @(posedge clk);
            waited++;
            if (waited % 2000 == 0 && wanted > 1)
                wanted--;
            if (waited > 20000)
                fail("no burst in flight to reset");
        end
        $display("reset at pixel %0d, beat %0d, %0d bursts outstanding", u_stream.pixels,
                 u_memory.beat, u_memory.bursts_accepted - u_memory.bursts_done);
    endtask

    // Core state after rst_n, read from the first reg_clk cycle after it
    task automatic expect_core_cleared(input string what);
        expect_register(STATUS, '1, 0, {what, ": STATUS"});
        expect_register(CTRL, '1, 0, {what, ": CTRL"});
        expect_register(SRC_BASE, '1, 0, {what, ": SRC_BASE"});
        expect_register(FLAGS, '1, 0, {what, ": FLAGS"});
        expect_register(FILL_COUNT, '1, 0, {what, ": FILL_COUNT"});
        expect_register(MESH_BITS, '1, 0, {what, ": MESH_BITS"});
        expect_register(ID, '1, ID_VALUE, {what, ": ID"});
        wait_clk(300);
        expect_register(STALL_COUNT, '1, 0, {what, ": STALL_COUNT"});
        if (u_memory.bursts_accepted != 0)
            fail({what, ": burst issued with no frame"});
    endtask

    // Register-side reset: handshake sweep, then a reset in mid-traffic that
    // the running frame must not notice
    task automatic run_reset_register();
        logic [31:0] data;
        reg_access_pkg::outcome_t outcome;
        int          frame_pixels;

        // Two patch rows and two patches, so the mesh rows wrap in the row buffer
        frame_pixels = 2 * PATCH_ROW_PIXELS + 2048;

        sweep_resets(REGISTER_RESET);
        upload_resets = 5;
        upload_mesh("identity");
        write_register(CTRL, ENABLE);
        u_stream.map(1, 0, 1, 0, 0);
        arm_frame("identity", frame_pixels, IMAGE0);
        wait_pixels(1500);
        fork
            u_host.access(1'b0, STATUS, 0, data, outcome);
            begin
                wait (reg_req);
                #(3 * 20ns + 4ns);
                apply_reset(0, 1);
            end
        join
        if (outcome != reg_access_pkg::ABORTED)
            fail($sformatf("access through a register-side reset ended %s", outcome.name()));
        expect_register(STATUS, '1, BUSY | MESH_VALID, "first access after the register-side reset");
        wait_pixels(frame_pixels);
        report_counters("identity");
        expect_clean_frame("after the register-side reset");
    endtask

    // Core reset: handshake sweep, then a reset in mid-burst and a fresh
    // frame checked pixel for pixel
    task automatic run_reset_core();
        sweep_resets(CORE_RESET);
        reset_during_hold();
        upload_mesh("identity");
        write_register(CTRL, ENABLE);
        start_frame("identity", 8192, IMAGE0);
        wait_pixels(3000);
        wait_mid_burst();
        apply_reset(1, 0);
        expect_core_cleared("after core reset in mid-burst");

        upload_mesh("keystone15");
        write_register(CTRL, ENABLE);
        start_frame("keystone15_b", 8192, IMAGE1);
        wait_pixels(8192);
        expect_clean_frame("frame after core reset");
    endtask

    // Both resets: handshake sweep, then both together in mid-traffic
    task automatic run_reset_both();
        logic [31:0] data;
        reg_access_pkg::outcome_t outcome;

        sweep_resets(BOTH_RESETS);

        // test_mode bypasses the reset synchronizers, and a reset still clears the core
        write_register(SRC_BASE, IMAGE1);
        test_mode = 1'b1;
        apply_reset(1, 1);
        expect_register(ID, '1, ID_VALUE, "ID in test mode");
        expect_register(SRC_BASE, '1, 0, "SRC_BASE after both resets in test mode");
        test_mode = 1'b0;
        expect_core_cleared("after both resets in test mode");

        upload_mesh("identity");
        write_register(CTRL, ENABLE);
        start_frame("identity", 8192, IMAGE0);
        wait_pixels(3000);
        wait_mid_burst();
        fork
            u_host.access(1'b1, FLAGS, '1, data, outcome);
            begin
                wait (reg_req);
                #(2 * 20ns + 4ns);
                apply_reset(1, 1);
            end
        join
        if (outcome == reg_access_pkg::TIMED_OUT)
            fail("access through both resets timed out");
        expect_core_cleared("after both resets");

        upload_mesh("identity");
        write_register(CTRL, ENABLE);
        start_frame("identity", 2048, IMAGE0);
        wait_pixels(2048);
        expect_clean_frame("frame after both resets");
    endtask

    // The last pixels leave one at a time, with m_axis_tready low for 40 cycles
    // after each, so that the pipeline stops with the frame's last pixels in
    // every position. The frame must still be running while its last pixel waits.
    // m_axis_tready changes 1 ns after the edge, since a task may resume after
    // the edge's nonblocking updates and would race the design.
    task automatic stall_frame_end();
        logic [31:0] data;
        for (int left = end_stalls; left > 0; left--) begin
            wait (u_stream.pixels >= FRAME_PIXELS - left);
            #1;
            m_axis_tready <= 1'b0;
            if (u_stream.pixels != FRAME_PIXELS - left)
                fail($sformatf("pixel %0d passed a stall at the frame end", u_stream.pixels));
            if (left == 1) begin
                read_register(STATUS, data);
                if (!(data & BUSY))
                    fail($sformatf("STATUS %h while the last pixel of the frame waits", data));
                if (!m_axis_tvalid)
                    fail("last pixel of the frame not offered");
            end else begin
                wait_clk(40);
            end
            #1;
            m_axis_tready <= 1'b1;
        end
    endtask

    // Whole frame, the grant at its end, and the next frame on the second image
    task automatic run_long();
        logic [31:0] data;
        watchdog_cycles = 8_000_000;
        upload_mesh("keystone15");
        write_register(CTRL, ENABLE);
        start_frame("keystone15", 30000, IMAGE0);
        wait_pixels(30000);
        write_register(SRC_BASE, IMAGE1);
        write_register(CTRL, ENABLE | UPLOAD_REQ);
        while (u_stream.pixels < FRAME_PIXELS - 1000) begin
            read_register(STATUS, data);
            if ((data & (BUSY | UPLOAD_GRANT)) != BUSY)
                fail($sformatf("STATUS %h during the frame with an upload requested", data));
            for (int wait_cycle = 0; wait_cycle < 20000 && u_stream.pixels < FRAME_PIXELS - 1000;
                 wait_cycle++)
                @(posedge clk);
        end
        stall_frame_end();
        wait_pixels(FRAME_PIXELS);
        wait_clk(10);
        expect_register(STATUS, BUSY | UPLOAD_GRANT, UPLOAD_GRANT, "grant at the frame end");
        expect_register(FRAME_COUNT, '1, 1, "FRAME_COUNT after one frame");
        $display("frame of %0d pixels in %0d cycles", u_stream.pixels,
                 u_stream.last_cycle - u_stream.first_cycle + 1);
        wait_clk(100);
        if (m_axis_tvalid)
            fail("output after the last pixel of the frame");

        // The grant is already given, and SRC_BASE still holds the value
        // written during the first frame
        upload_mesh("keystone15");
        start_frame("keystone15_b", 8192, IMAGE1, 0);
        wait_pixels(8192);
        expect_register(FRAME_COUNT, '1, 1, "FRAME_COUNT in the second frame");
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("end_stalls=%d", end_stalls));
        verbose = $test$plusargs("verbose");
        start_up();

        case (test_name)
            "workload":        run_throughput("keystone15", "pixels_per_kcycle");
            "steep":           run_throughput("steep", "steep_pixels_per_kcycle");
            "backpressure":    run_backpressure();
            "rotzoom":         run_single("rotzoom", 150);
            "border":          run_border();
            "axi_error":       run_axi_error();
            "codes":           run_codes();
            "control":         run_control();
            "reset_core":      run_reset_core();
            "reset_register":  run_reset_register();
            "reset_both":      run_reset_both();
            "long":            run_long();
            default:           fail("unknown test");
        endcase

        $display("%s: %0d cycles", test_name, cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
