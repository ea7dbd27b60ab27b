`timescale 1ns/1ps
// AXI4-Stream pixel checker against the expected pixels of one case
module stream_checker (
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

    // Output pixel (X, Y) of stream index n, for messages
    function automatic string position(int index);
        int block;
        int patch_row;
        int column;
        int line;
        block = index / BLOCK_PIXELS;
        patch_row = block / 240;
        column = 32 * ((block % 240) / 4) + index % 32;
        line = 32 * patch_row + 8 * (block % 4) + (index % BLOCK_PIXELS) / 32;
        return $sformatf("pixel %0d (x %0d, y %0d)", index, column, line);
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
    endtask

    // Arm for a frame, comparing its first pixels with the loaded file
    task automatic start_frame(input int compare);
        if (compare > expected_count)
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
                if (pixels < compare_count && tdata !== expected[pixels])
                    fail($sformatf("%s is %h, expected %h (%s)", position(pixels), tdata,
                                   expected[pixels], expected_name));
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
