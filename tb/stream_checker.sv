`timescale 1ns/1ps
// AXI4-Stream pixel checker against the expected pixels of one case
module stream_checker
    import test_image_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] tdata,
    input  logic        tvalid,
    input  logic        tready,
    input  logic        tuser,
    input  logic        tlast
);

    localparam int FRAME_PIXELS = 1920 * 1080;
    localparam int BLOCK_PIXELS = 256;
    localparam int MAX_EXPECTED = 30000;

    logic [31:0] expected [MAX_EXPECTED];
    int          expected_count = 0;
    string       expected_name;

    // A generated mesh maps output (X, Y) to source pixel
    // (x_sign X + x_offset, y_sign Y + y_offset) of one image variant
    bit          mapped = 0;
    int          map_x_sign = 1;
    int          map_x_offset = 0;
    int          map_y_sign = 1;
    int          map_y_offset = 0;
    int          map_variant = 0;

    // Frame state
    bit     running = 0;
    int     compare_count = 0;
    int     pixels = 0;
    int     frames_done = 0;
    longint cycle = 0;
    longint first_cycle = 0;
    longint last_cycle = 0;
    longint compare_end_cycle = 0;
    longint waiting_cycles = 0;

    logic        held = 0;
    logic [31:0] held_data = 0;
    logic        held_user = 0;
    logic        held_last = 0;
    int          reset_edges = 0;

    // Set once the power-on reset has acted, as the start state is random
    bit          judging = 0;

    task automatic fail(input string reason);
        $display("BENCH FAIL stream: %s (at %0t)", reason, $time);
        $finish;
    endtask

    // Output pixel (X, Y) of stream index n
    function automatic int output_x(int index);
        return 32 * ((index / BLOCK_PIXELS % 240) / 4) + index % 32;
    endfunction

    function automatic int output_y(int index);
        int block;
        block = index / BLOCK_PIXELS;
        return 32 * (block / 240) + 8 * (block % 4) + (index % BLOCK_PIXELS) / 32;
    endfunction

    function automatic string position(int index);
        return $sformatf("pixel %0d (x %0d, y %0d)", index, output_x(index), output_y(index));
    endfunction

    // Source pixel of a generated mesh, zero outside the frame
    function automatic logic [31:0] mapped_pixel(int index);
        int x;
        int y;
        x = map_x_sign * output_x(index) + map_x_offset;
        y = map_y_sign * output_y(index) + map_y_offset;
        if (x < 0 || x >= FRAME_WIDTH || y < 0 || y >= FRAME_HEIGHT)
            return 32'h0;
        return image_pixel(x, y, map_variant);
    endfunction

    function automatic logic [31:0] expected_pixel(int index);
        return mapped ? mapped_pixel(index) : expected[index];
    endfunction

    task automatic load(input string path);
        int    file;
        int    count;
        string text;
        logic [31:0] word;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        count = 0;
        while ($fgets(text, file) > 0) begin
            if (text.len() < 2 || text.substr(0, 1) == "//")
                continue;
            if ($sscanf(text, "%h", word) != 1)
                continue;
            if (count == MAX_EXPECTED)
                fail($sformatf("%s holds more than %0d pixels", path, MAX_EXPECTED));
            expected[count] = word;
            count++;
        end
        $fclose(file);
        if (count == 0)
            fail($sformatf("%s holds no pixels", path));
        expected_count = count;
        expected_name = path;
        mapped = 0;
    endtask

    // Expect the pixels of a generated mesh instead of a file
    task automatic map(input int x_sign, input int x_offset, input int y_sign, input int y_offset,
                       input int variant);
        map_x_sign = x_sign;
        map_x_offset = x_offset;
        map_y_sign = y_sign;
        map_y_offset = y_offset;
        map_variant = variant;
        mapped = 1;
        expected_name = $sformatf("source x = %0d X + %0d, y = %0d Y + %0d of image %0d", x_sign,
                                  x_offset, y_sign, y_offset, variant);
    endtask

    // Arm for a frame, comparing its first pixels with the loaded file
    task automatic start_frame(input int compare);
        if (!mapped && compare > expected_count)
            fail($sformatf("%s has %0d pixels, %0d wanted", expected_name, expected_count, compare));
        compare_count = compare;
        pixels = 0;
        running = 1;
    endtask

    // Outputs quiet in reset, one cycle after the assertion
    always @(posedge clk) begin
        reset_edges = rst_n ? 0 : reset_edges + 1;
        if (reset_edges > 1 && tvalid && judging)
            fail("m_axis_tvalid high during core reset");
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running = 0;
            held = 0;
        end else begin
            cycle++;

            // Data and sidebands hold while tvalid waits for tready
            if (held) begin
                if (!tvalid)
                    fail($sformatf("tvalid dropped without tready at %s", position(pixels)));
                if (tdata !== held_data || tuser !== held_user || tlast !== held_last)
                    fail($sformatf("stream changed while waiting for tready at %s", position(pixels)));
            end
            held = tvalid && !tready;
            held_data = tdata;
            held_user = tuser;
            held_last = tlast;
            if (tvalid && !tready)
                waiting_cycles++;

            if (tvalid && tready) begin
                if (!running)
                    fail($sformatf("pixel %h transferred with no frame running", tdata));
                if (tuser !== (pixels == 0))
                    fail($sformatf("tuser %b at %s", tuser, position(pixels)));
                if (tlast !== (pixels % BLOCK_PIXELS == BLOCK_PIXELS - 1))
                    fail($sformatf("tlast %b at %s", tlast, position(pixels)));
                if (tdata[31:30] !== 2'b00)
                    fail($sformatf("tdata %h has bits 31:30 set at %s", tdata, position(pixels)));
                if (pixels < compare_count && tdata !== expected_pixel(pixels))
                    fail($sformatf("%s is %h, expected %h (%s)", position(pixels), tdata,
                                   expected_pixel(pixels), expected_name));
                if (pixels == 0)
                    first_cycle = cycle;
                last_cycle = cycle;
                if (pixels == compare_count - 1)
                    compare_end_cycle = cycle;
                pixels++;
                if (pixels == FRAME_PIXELS) begin
                    running = 0;
                    frames_done++;
                end
            end
        end
    end

endmodule
