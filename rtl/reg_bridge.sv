// Register port bridge from reg_clk to clk
//
// A port access is held in reg_clk registers and announced to the core by a
// request level. The core copies the held words once it sees the request,
// runs one access on the register file and raises an acknowledge level,
// which the port side turns into reg_ack with the read data. Both levels
// return to low before the next access, and each side learns of the other
// side's reset through a synchronizer and clears its own handshake.
module reg_bridge (
    input  logic        reg_clk,
    input  logic        reg_reset_n,
    input  logic        core_rst_async_n,
    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        reg_rst_async_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic        port_req_q;
    logic        core_ack_q;
    logic        hold_write_q;
    logic [7:0]  hold_addr_q;
    logic [31:0] hold_wdata_q;
    logic [31:0] core_rdata_q;

    // Port side, reg_clk

    // Synchronizers into reg_clk
    logic core_up;
    logic ack_seen;

    sync_2ff u_core_up_sync (
        .clk   (reg_clk),
        .rst_n (reg_reset_n),
        .d     (core_rst_async_n),
        .q     (core_up)
    );

    sync_2ff u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_reset_n),
        .d     (core_ack_q),
        .q     (ack_seen)
    );

    // Port handshake
    // A request that loses the core to a reset is withdrawn and, since the
    // host still holds it unacknowledged, launched again once the core is up.
    // The core may already have performed it, but the reset undid that.
    logic ack_q;
    logic retired_q;
    logic launch;
    logic answer;
    logic withdraw;
    logic retire;

    assign launch   = reg_req && !ack_q && !retired_q && !port_req_q && !ack_seen && core_up;
    assign answer   = port_req_q && ack_seen && core_up;
    assign withdraw = port_req_q && !core_up;
    assign retire   = ack_q && !core_up && reg_req;

    // reg_ack comes straight from ack_q, so the host sees at its edges exactly
    // what the bridge decides on. The core reset reaches it only through
    // core_up: an acknowledge can still rise up to two edges after rst_n falls
    // and is taken away at the edge after core_up falls. One that the host
    // saw completes the access, and retired_q keeps it from running again
    // while the host still holds the request.
    always_ff @(posedge reg_clk or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            port_req_q <= 1'b0;
            ack_q      <= 1'b0;
            retired_q  <= 1'b0;
        end else begin
            if (launch) begin
                port_req_q <= 1'b1;
            end else if (answer || withdraw) begin
                port_req_q <= 1'b0;
            end
            if (answer) begin
                ack_q <= 1'b1;
            end else if (!reg_req || !core_up) begin
                ack_q <= 1'b0;
            end
            if (retire) begin
                retired_q <= 1'b1;
            end else if (!reg_req) begin
                retired_q <= 1'b0;
            end
        end
    end

    assign reg_ack = ack_q;

    // Held access and read data
    // No reset here, so a reset of either side never changes a word that the
    // other side may be copying.
    always_ff @(posedge reg_clk) begin
        if (launch) begin
            hold_write_q <= reg_write;
            hold_addr_q  <= reg_addr;
            hold_wdata_q <= reg_wdata;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (answer) begin
            reg_rdata <= core_rdata_q;
        end
    end

    // Core side, clk

    // Synchronizers into clk
    logic reg_up;
    logic req_seen;

    sync_2ff u_reg_up_sync (
        .clk   (clk),
        .rst_n (core_reset_n),
        .d     (reg_rst_async_n),
        .q     (reg_up)
    );

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (core_reset_n),
        .d     (port_req_q),
        .q     (req_seen)
    );

    // Core handshake
    // The register file cannot abandon an access, so one whose request
    // vanishes (register-side reset) runs to access_done and is marked
    // cancelled. It is then not acknowledged, and a later request is not
    // answered by it.
    logic busy_q;
    logic cancelled_q;
    logic start;
    logic finish;
    logic keep;

    assign start  = req_seen && reg_up && !busy_q && !core_ack_q;
    assign finish = busy_q && access_done;
    assign keep   = req_seen && reg_up;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            busy_q       <= 1'b0;
            cancelled_q  <= 1'b0;
            core_ack_q   <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= start;
            if (start) begin
                busy_q      <= 1'b1;
                cancelled_q <= 1'b0;
            end else if (finish) begin
                busy_q <= 1'b0;
            end else if (busy_q && !keep) begin
                cancelled_q <= 1'b1;
            end
            if (finish) begin
                core_ack_q <= keep && !cancelled_q;
            end else if (!keep) begin
                core_ack_q <= 1'b0;
            end
        end
    end

    // Access copy and read data
    always_ff @(posedge clk) begin
        if (start) begin
            access_write <= hold_write_q;
            access_addr  <= hold_addr_q;
            access_wdata <= hold_wdata_q;
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            core_rdata_q <= access_rdata;
        end
    end

    // Checks

    // The start state is random, so each side's checks wait until that side
    // has been through a reset. The flags load nothing that synthesis keeps.
    logic port_reset_seen = 1'b0;
    logic core_reset_seen = 1'b0;

    always_ff @(posedge reg_clk or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            port_reset_seen <= 1'b1;
        end else begin
            port_reset_seen <= port_reset_seen;
        end
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_reset_seen <= 1'b1;
        end else begin
            core_reset_seen <= core_reset_seen;
        end
    end

    // Held words load only while the request level is low
    assert property (@(posedge reg_clk) disable iff (!port_reset_seen || !reg_reset_n)
        !(launch && (port_req_q || ack_seen)));

    // No acknowledge while the core is seen in reset
    assert property (@(posedge reg_clk) disable iff (!port_reset_seen || !reg_reset_n)
        !(answer && !core_up));

    assert property (@(posedge reg_clk) disable iff (!port_reset_seen || !reg_reset_n)
        !(port_req_q && ack_q));

    // Core copy and read data load only while the acknowledge level is low
    assert property (@(posedge clk) disable iff (!core_reset_seen || !core_reset_n)
        !((start || finish) && core_ack_q));

    // The register file answers only an outstanding access
    assert property (@(posedge clk) disable iff (!core_reset_seen || !core_reset_n)
        !(access_done && !busy_q));

    assert property (@(posedge clk) disable iff (!core_reset_seen || !core_reset_n)
        !(access_valid && !busy_q));

endmodule
