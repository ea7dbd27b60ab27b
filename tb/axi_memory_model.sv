`timescale 1ns/1ps
// AXI4 read memory holding the two tiled test images

// Test image pixel (x, y) of variant v, also used to predict generated meshes
package test_image_pkg;
    localparam int FRAME_WIDTH = 1920;
    localparam int FRAME_HEIGHT = 1080;

    function automatic logic [31:0] image_pixel(int x, int y, int variant);
        int red;
        int green;
        int blue;
        red = (3 * x + 5 * y + 101 * variant) % 1024;
        green = ((x >> 1) ^ (7 * y)) % 1024;
        blue = (x * y + 17 + 53 * variant) % 1024;
        return {2'b00, red[9:0], green[9:0], blue[9:0]};
    endfunction
endpackage

module axi_memory_model
    import test_image_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] araddr,
    input  logic [7:0]  arlen,
    input  logic [2:0]  arsize,
    input  logic [1:0]  arburst,
    input  logic [3:0]  arcache,
    input  logic [2:0]  arprot,
    input  logic        arvalid,
    output logic        arready = 1'b0,

    output logic [63:0] rdata = '0,
    output logic [1:0]  rresp = 2'b00,
    output logic        rlast = 1'b0,
    output logic        rvalid = 1'b0,
    input  logic        rready
);

    localparam logic [31:0] IMAGE0_BASE = 32'h1000_0000;
    localparam logic [31:0] IMAGE1_BASE = 32'h2000_0000;
    localparam int TILE_COLUMNS = 240;
    localparam int TILE_ROWS = 135;
    localparam int TILES = TILE_COLUMNS * TILE_ROWS;
    localparam int QUEUE_DEPTH = 8;
    localparam int MAX_OUTSTANDING = 4;

    // Settings, written by the test
    int          first_beat_latency = 60;
    bit          random_arready = 0;
    bit          random_gaps = 0;
    int unsigned random_state = 32'h1234_5678;
    logic [1:0]  tile_response [TILES] = '{default: 2'b00};
    bit          restrict_image = 0;
    logic [31:0] allowed_base = IMAGE0_BASE;

    // Statistics since the last core reset
    int     bursts_accepted = 0;
    int     bursts_done = 0;
    int     beats_done = 0;
    int     error_beats = 0;
    int     most_outstanding = 0;
    int     beat = 0;
    longint cycle = 0;

    typedef struct {
        logic [31:0] address;
        longint      ready_cycle;
    } burst_t;

    burst_t queue [$];

    logic        address_waiting = 0;
    logic [31:0] waiting_address = 0;
    int          reset_edges = 0;

    // Set once the power-on reset has acted, as the start state is random
    bit          judging = 0;

    task automatic fail(input string reason);
        $display("BENCH FAIL memory: %s (at %0t)", reason, $time);
        $finish;
    endtask

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int image_of(logic [31:0] address);
        if (address >= IMAGE1_BASE && address < IMAGE1_BASE + TILES * 256)
            return 1;
        if (address >= IMAGE0_BASE && address < IMAGE0_BASE + TILES * 256)
            return 0;
        return -1;
    endfunction

    function automatic int tile_of(logic [31:0] address);
        logic [31:0] base;
        base = image_of(address) == 1 ? IMAGE1_BASE : IMAGE0_BASE;
        return int'((address - base) >> 8);
    endfunction

    // Beat k carries pixels 2 (k mod 4) and 2 (k mod 4) + 1 of tile row k div 4
    function automatic logic [63:0] beat_data(logic [31:0] address, int index);
        int tile;
        int x;
        int y;
        int variant;
        tile = tile_of(address);
        variant = image_of(address);
        x = 8 * (tile % TILE_COLUMNS) + 2 * (index % 4);
        y = 8 * (tile / TILE_COLUMNS) + index / 4;
        return {image_pixel(x + 1, y, variant), image_pixel(x, y, variant)};
    endfunction

    task automatic set_response(input int tx, input int ty, input logic [1:0] response);
        tile_response[TILE_COLUMNS * ty + tx] = response;
    endtask

    // Address channel rules
    task automatic check_address();
        int tile;
        if (arlen != 8'd31 || arsize != 3'd3 || arburst != 2'b01)
            fail($sformatf("burst shape len %0d size %0d burst %0d", arlen, arsize, arburst));
        if (arcache != 4'b0011 || arprot != 3'b000)
            fail($sformatf("arcache %b arprot %b", arcache, arprot));
        if (araddr[7:0] != 8'h00)
            fail($sformatf("address %h not 256-byte aligned", araddr));
        if (image_of(araddr) < 0)
            fail($sformatf("address %h outside both images", araddr));
        if (restrict_image && image_of(araddr) != image_of(allowed_base))
            fail($sformatf("address %h outside the image at %h latched for this frame",
                           araddr, allowed_base));
        tile = tile_of(araddr);
        if (tile >= TILES)
            fail($sformatf("tile %0d beyond the frame", tile));
    endtask

    // No request while the core is in reset, one cycle after the assertion
    always @(posedge clk) begin
        reset_edges = rst_n ? 0 : reset_edges + 1;
        if (reset_edges > 1 && arvalid && judging)
            fail("arvalid high during core reset");
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // Owed beats are dropped, as the interconnect is reset with the core
            queue.delete();
            beat = 0;
            bursts_accepted = 0;
            bursts_done = 0;
            beats_done = 0;
            address_waiting = 0;
            rvalid <= 1'b0;
            rlast <= 1'b0;
            rresp <= 2'b00;
            rdata <= '0;
            arready <= 1'b0;
        end else begin
            cycle++;

            // Address channel
            if (address_waiting && !(arvalid && araddr == waiting_address))
                fail($sformatf("AR request %h withdrawn or changed before arready", waiting_address));
            if (arvalid)
                check_address();
            if (arvalid && arready) begin
                queue.push_back('{araddr, cycle + longint'(first_beat_latency)});
                bursts_accepted++;
            end
            address_waiting = arvalid && !arready;
            waiting_address = araddr;

            // Data channel
            if (rvalid && rready) begin
                beats_done++;
                beat++;
                if (beat == 32) begin
                    void'(queue.pop_front());
                    beat = 0;
                    bursts_done++;
                end
            end
            if (bursts_accepted - bursts_done > most_outstanding)
                most_outstanding = bursts_accepted - bursts_done;
            if (bursts_accepted - bursts_done > MAX_OUTSTANDING)
                fail($sformatf("%0d bursts outstanding", bursts_accepted - bursts_done));

            if (!(rvalid && !rready)) begin
                if (queue.size() > 0 && queue[0].ready_cycle <= cycle + 1
                    && !(random_gaps && next_random() % 4 == 0)) begin
                    rvalid <= 1'b1;
                    rlast <= beat == 31;
                    rresp <= tile_response[tile_of(queue[0].address)];
                    if (tile_response[tile_of(queue[0].address)] != 2'b00) begin
                        // Error beats carry inverted data, so a design that keeps it shows
                        rdata <= ~beat_data(queue[0].address, beat);
                        error_beats++;
                    end else begin
                        rdata <= beat_data(queue[0].address, beat);
                    end
                end else begin
                    rvalid <= 1'b0;
                    rlast <= 1'b0;
                end
            end

            arready <= queue.size() < QUEUE_DEPTH && (!random_arready || next_random() % 3 != 0);
        end
    end

endmodule
