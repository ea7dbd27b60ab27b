`timescale 1ns/1ps
// Register port host and handshake monitor on reg_clk
package reg_access_pkg;
    typedef enum int {
        DONE,
        ABORTED,
        TIMED_OUT
    } outcome_t;
endpackage

module reg_driver
    import reg_access_pkg::*;
(
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        rst_n,
    output logic        reg_req,
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    // Drive and sample 1 ns after the edge. Verilator may resume a task after
    // the edge's nonblocking updates, so sampling on the edge itself races.
    localparam realtime SKEW = 1ns;

    int timeout_cycles = 200;

    // reg_clk cycles that the host keeps reg_req high after it sees reg_ack
    int release_cycles = 0;

    // Monitor state
    logic   ack_seen = 0;
    logic   ack_before = 0;
    logic   reset_before = 0;
    int     acks = 0;

    int     reg_edges = 0;
    int     core_reset_edge = 0;
    int     ack_edge = 0;

    // Set once the power-on reset has acted, as the start state is random
    bit     judging = 0;

    initial begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
    end

    task automatic fail(input string reason);
        $display("BENCH FAIL register port: %s (at %0t)", reason, $time);
        $finish;
    endtask

    // Accesses are served one at a time by the process below, which keeps a
    // single copy of the handshake code. Verilator inlines a task at every
    // call site, and a few hundred copies of a timed loop slow the build.
    logic        request_write = 0;
    logic [7:0]  request_address = 0;
    logic [31:0] request_data = 0;
    logic [31:0] answer_data = 0;
    outcome_t    answer = DONE;
    int          requests = 0;
    int          served = 0;

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output outcome_t outcome);
        request_write = write;
        request_address = address;
        request_data = data;
        requests++;
        wait (served == requests);
        read_data = answer_data;
        outcome = answer;
    endtask

    // One four-phase access. A register-side reset abandons it, as the host
    // shares that reset.
    initial forever begin
        int waited;
        wait (served != requests);
        answer_data = 'x;
        @(posedge reg_clk);
        #(SKEW);
        reg_write = request_write;
        reg_addr = request_address;
        reg_wdata = request_data;
        reg_req = 1'b1;

        waited = 0;
        answer = TIMED_OUT;
        while (waited < timeout_cycles) begin
            @(posedge reg_clk);
            #(SKEW);
            if (!reg_rst_n) begin
                answer = ABORTED;
                break;
            end
            if (reg_ack) begin
                answer_data = reg_rdata;
                answer = DONE;
                break;
            end
            waited++;
        end

        // A slow host. The acknowledge stays up while the request does, unless
        // rst_n takes it away, and then stays down until the request falls.
        ack_edge = reg_edges;
        for (int held = 0; answer == DONE && held < release_cycles && reg_rst_n; held++) begin
            @(posedge reg_clk);
            #(SKEW);
            if (!reg_ack && reg_rst_n && core_reset_edge < ack_edge - 2)
                fail($sformatf("reg_ack fell while reg_req was held, address %h", request_address));
        end
        reg_req = 1'b0;

        waited = 0;
        while (answer == DONE && reg_ack && reg_rst_n) begin
            @(posedge reg_clk);
            #(SKEW);
            waited++;
            if (waited > timeout_cycles)
                fail($sformatf("reg_ack stays high after reg_req fell, address %h", request_address));
        end
        served++;
    end

    task automatic write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        outcome_t    outcome;
        access(1'b1, address, data, ignored, outcome);
        if (outcome != DONE)
            fail($sformatf("write %h to %h: %s", data, address, outcome.name()));
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data);
        outcome_t outcome;
        access(1'b0, address, '0, data, outcome);
        if (outcome != DONE)
            fail($sformatf("read of %h: %s", address, outcome.name()));
    endtask

    // Handshake rules seen from the port
    // After rst_n falls, reg_ack may still rise at the first or second reg_clk edge, for an access
    // that the core ran before the reset, and is low from the third edge on.

    always @(posedge reg_clk)
        reg_edges++;

    always @(negedge rst_n)
        core_reset_edge = reg_edges;

    always @(posedge reg_ack) begin
        if (judging && !rst_n && reg_edges - core_reset_edge > 2)
            fail($sformatf("reg_ack rose at reg_clk edge %0d of a core reset",
                           reg_edges - core_reset_edge));
        if (judging && !reg_rst_n)
            fail("reg_ack rose during register-side reset");
    end

    // Acknowledges as the host samples them, taken half a skew after the
    // edge so that the host's own drive does not race the monitor. A pulse
    // that a reset clears before then is no acknowledge to the host.
    always @(posedge reg_clk) begin
        #(SKEW / 2);
        if (reg_ack && !ack_before && judging) begin
            if (!reg_req)
                fail("reg_ack rose with no request");
            if (ack_seen)
                fail("second reg_ack for one request");
            ack_seen = 1;
            acks++;
        end
        if (!reg_req)
            ack_seen = 0;
        if (reg_ack && !reg_rst_n && !reset_before && judging)
            fail("reg_ack high during register-side reset");
        if (reg_ack && !rst_n && reg_edges - core_reset_edge >= 3 && judging)
            fail($sformatf("reg_ack high after reg_clk edge %0d of a core reset",
                           reg_edges - core_reset_edge));
        ack_before = reg_ack;
        reset_before = reg_rst_n;
    end

endmodule
