`timescale 1ns/1ps
// Register bridge with its reset synchronizers, a host and a register-file stand-in
module reg_bridge_tb;

    localparam logic [7:0]  ID = 8'h00;
    localparam logic [7:0]  SRC_BASE = 8'h04;
    localparam logic [31:0] ID_VALUE = 32'h5057_0001;
    localparam realtime     RESET_LENGTH = 200ns;
    localparam int          TIMEOUT_CYCLES = 200;

    // Clocks as in the top-level testbench, never sharing an edge
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    initial forever #4.54545 clk = ~clk;

    initial begin
        #3.7;
        forever #10 reg_clk = ~reg_clk;
    end

    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    logic core_rst_n;
    logic reg_side_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (1'b0),
        .rst_out_n (reg_side_rst_n)
    );

    reg_bridge dut (
        .reg_clk          (reg_clk),
        .reg_reset_n      (reg_side_rst_n),
        .core_rst_async_n (rst_n),
        .clk              (clk),
        .core_reset_n     (core_rst_n),
        .reg_rst_async_n  (reg_rst_n),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata)
    );

    string phase = "power-on reset";

    task automatic fail(input string reason);
        $display("UNIT FAIL reg_bridge %s: %s (at %0t)", phase, reason, $time);
        $finish;
    endtask

    // Register-file stand-in. A write takes effect with access_valid, as in reg_file, and every
    // access is answered after a set latency, longer than reg_file's for the cancelled case.
    int          latency = 1;
    int          accesses = 0;
    int          done_left = 0;
    logic [31:0] base = '0;
    logic [31:0] answer = '0;

    assign access_done = done_left == 1;
    assign access_rdata = answer;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            base <= '0;
            done_left <= 0;
        end else begin
            if (access_valid) begin
                if (done_left != 0)
                    fail("access_valid while an access is outstanding");
                accesses++;
                done_left <= latency;
                if (access_write && access_addr == SRC_BASE)
                    base <= access_wdata;
                if (access_write)
                    answer <= 32'hBAD0_0000 | 32'(accesses);
                else
                    answer <= access_addr == ID ? ID_VALUE : access_addr == SRC_BASE ? base : '0;
            end else if (done_left != 0) begin
                done_left <= done_left - 1;
            end
        end
    end

    // Host, driving 1 ns after the reg_clk edge
    typedef enum int {
        DONE,
        ABORTED,
        TIMED_OUT
    } outcome_t;

    int acks = 0;

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output outcome_t outcome);
        int waited;
        read_data = 'x;
        @(posedge reg_clk);
        #1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        outcome = TIMED_OUT;
        for (waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
            @(posedge reg_clk);
            #1;
            if (!reg_rst_n) begin
                outcome = ABORTED;
                break;
            end
            if (reg_ack) begin
                read_data = reg_rdata;
                outcome = DONE;
                break;
            end
        end
        reg_req = 1'b0;
        waited = 0;
        while (outcome == DONE && reg_ack && reg_rst_n) begin
            @(posedge reg_clk);
            #1;
            if (++waited > TIMEOUT_CYCLES)
                fail("reg_ack stays high after reg_req fell");
        end
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        outcome_t outcome;
        access(1'b0, address, '0, data, outcome);
        if (outcome != DONE)
            fail($sformatf("read of %h: %s", address, outcome.name()));
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        outcome_t    outcome;
        access(1'b1, address, data, ignored, outcome);
        if (outcome != DONE)
            fail($sformatf("write to %h: %s", address, outcome.name()));
    endtask

    // Port rules: no acknowledge in either reset, without a request, or twice for one request
    bit judging = 0;
    bit ack_seen = 0;
    bit ack_before = 0;

    // reg_ack is a reg_clk output. Only the register side's own reset may change it between edges.
    // After rst_n falls it may still rise at the first or second edge, from an access that the
    // core ran before the reset, and must be low after the third.
    realtime last_edge = 0;
    int      reg_edges = 0;
    int      core_reset_edge = 0;

    always @(posedge reg_clk) begin
        last_edge = $realtime;
        reg_edges++;
    end

    always @(negedge rst_n)
        core_reset_edge = reg_edges;

    always @(reg_ack)
        if (judging && reg_rst_n && $realtime != last_edge)
            fail($sformatf("reg_ack changed %.2f ns after a reg_clk edge", $realtime - last_edge));

    always @(posedge reg_ack) begin
        if (judging && !reg_rst_n)
            fail("reg_ack rose during the register-side reset");
        if (judging && !rst_n && reg_edges - core_reset_edge > 2)
            fail($sformatf("reg_ack rose at reg_clk edge %0d after rst_n fell",
                           reg_edges - core_reset_edge));
    end

    always @(posedge reg_clk) begin
        #0.5;
        if (judging && reg_ack && !ack_before) begin
            if (!reg_req)
                fail("reg_ack rose with no request");
            if (ack_seen)
                fail("second reg_ack for one request");
            ack_seen = 1;
            acks++;
        end
        if (!reg_req)
            ack_seen = 0;
        if (judging && reg_ack && !rst_n && reg_edges - core_reset_edge >= 3)
            fail($sformatf("reg_ack high after reg_clk edge %0d of the core reset",
                           reg_edges - core_reset_edge));
        ack_before = reg_ack;
    end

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

    // A reset at a set time after the request or after the acknowledge rises, then reads from the
    // first reg_clk edge after it
    task automatic reset_during_access(input bit core, input bit register_side,
                                       input bit write_access, input real delay_ns, input int index,
                                       input bit from_ack = 0);
        logic [31:0] old_base;
        logic [31:0] new_base;
        logic [31:0] data;
        logic [31:0] after;
        outcome_t    outcome;
        int          acks_before;
        bit          acked_before;
        bit          acked_in_reset;

        old_base = 32'h1000_0000 | 32'(index);
        new_base = 32'h2000_0000 | 32'(index);
        if (core && register_side)
            phase = "rst_n and reg_rst_n";
        else if (core)
            phase = "rst_n";
        else
            phase = "reg_rst_n";
        phase = {phase, write_access ? " during a write, " : " during a read, ",
                 $sformatf("%.2f ns after the ", delay_ns), from_ack ? "acknowledge" : "request"};
        write_register(SRC_BASE, old_base);
        acks_before = acks;
        fork
            access(write_access, write_access ? SRC_BASE : ID, new_base, data, outcome);
            begin
                if (from_ack)
                    @(posedge reg_ack);
                else
                    wait (reg_req);
                #(delay_ns * 1ns);
                acked_before = acks != acks_before;
                apply_reset(core, register_side);
                acked_in_reset = acks != acks_before;
            end
        join
        read_register(SRC_BASE, after);

        if (outcome == TIMED_OUT)
            fail("access timed out");
        if (!write_access && outcome == DONE && data !== ID_VALUE)
            fail($sformatf("read returned %h", data));
        if (core && !register_side) begin
            // An acknowledge that the host saw before the core was up again completes the access,
            // and the reset then clears the register. Otherwise the access runs again, once.
            if (outcome != DONE)
                fail("held access not acknowledged after the core reset");
            if (write_access && after !== (acked_in_reset ? 32'h0 : new_base))
                fail($sformatf("SRC_BASE %h, acknowledged %s the reset", after,
                               acked_in_reset ? "before the end of" : "after"));
            if (!write_access && after !== 0)
                fail($sformatf("SRC_BASE %h after the reset", after));
        end else if (!core) begin
            if (acked_before != (outcome == DONE))
                fail("acknowledged after the register-side reset");
            if (write_access && acked_before && after !== new_base)
                fail($sformatf("SRC_BASE %h after an acknowledged write", after));
            if (write_access && after !== new_base && after !== old_base)
                fail($sformatf("SRC_BASE %h, neither old nor new", after));
            if (!write_access && after !== old_base)
                fail($sformatf("SRC_BASE %h changed by a read", after));
        end else begin
            if (acked_before != (outcome == DONE))
                fail("acknowledged after both resets");
            if (after !== 0)
                fail($sformatf("SRC_BASE %h after both resets", after));
        end
    endtask

    // A register-side reset while the core still runs a slow access. The first access after the
    // reset must get its own answer, not the cancelled one's.
    task automatic cancelled_access(input int start_cycles);
        logic [31:0] data;
        logic [31:0] value;
        outcome_t    outcome;
        int          started;

        phase = $sformatf("reg_rst_n %0d core cycles into a slow write", start_cycles);
        value = 32'h3000_0000 | 32'(start_cycles << 8);
        write_register(SRC_BASE, 32'h0);
        latency = 64;
        fork
            access(1'b1, SRC_BASE, value, data, outcome);
            begin
                wait (access_valid);
                repeat (start_cycles) @(posedge clk);
                #2;
                apply_reset(0, 1);
            end
        join
        if (outcome != ABORTED)
            fail($sformatf("slow write through the reset ended %s", outcome.name()));
        started = accesses;
        read_register(SRC_BASE, data);
        latency = 1;
        if (accesses != started + 1)
            fail($sformatf("read answered with %0d accesses started for it", accesses - started));
        if (data !== value)
            fail($sformatf("read returned %h, the write left %h", data, value));
    endtask

    initial begin
        int    index;
        real   delay_ns;
        string kinds [3] = '{"rst_n", "reg_rst_n", "both resets"};

        #(RESET_LENGTH);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        judging = 1;
        write_register(SRC_BASE, 32'h1234_5600);
        read_register(SRC_BASE, reg_wdata);

        // Slow accesses cut by a register-side reset, the reset starting 0 to 40 cycles in
        for (int start_cycles = 0; start_cycles <= 40; start_cycles++)
            cancelled_access(start_cycles);
        $display("reg_rst_n during a slow access: 41 resets");

        // Each reset alone and both together, every nanosecond of the first 160 after the request
        index = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int write_access = 0; write_access < 2; write_access++) begin
                for (int step = 0; step < 160; step++) begin
                    delay_ns = step + 0.25;
                    reset_during_access(kind != 1, kind != 0, write_access[0], delay_ns, index);
                    index++;
                end
            end
            $display("%s: 320 resets of 200 ns", kinds[kind]);
        end

        // rst_n alone at every quarter nanosecond of the two cycles in which reg_ack is high
        for (int write_access = 0; write_access < 2; write_access++) begin
            for (int step = 0; step < 160; step++) begin
                delay_ns = 0.25 * step + 0.1;
                reset_during_access(1, 0, write_access[0], delay_ns, index, 1);
                index++;
            end
        end
        $display("rst_n while reg_ack is high: 320 resets of 200 ns");

        $display("UNIT PASS reg_bridge");
        $finish;
    end

endmodule
