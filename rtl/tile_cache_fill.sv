// Tile fills: AXI read bursts, beat queues per bank and tile completion
//
// Each fill takes one of four burst entries, in the order its address goes
// out, so the in-order read data always belongs to the oldest entry still
// receiving. Beats are spread over four bank queues and written whenever the
// pixel path leaves that bank free. A burst is complete once every queue has
// written its last beat of that burst, because the queues drain out of order.
module tile_cache_fill #(
    parameter int SLOT_BITS = 6
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_enable,
    input  logic [31:8]               src_base,

    input  logic                      start,
    input  logic [SLOT_BITS-1:0]      start_slot,
    input  logic [7:0]                start_tx,
    input  logic [7:0]                start_ty,
    output logic                      start_ready,
    output logic                      idle,

    output logic [31:0]               axi_araddr,
    output logic                      axi_arvalid,
    input  logic                      axi_arready,
    input  logic [63:0]               axi_rdata,
    input  logic [1:0]                axi_rresp,
    input  logic                      axi_rlast,
    input  logic                      axi_rvalid,
    output logic                      axi_rready,

    output logic [3:0]                queue_valid,
    output logic [3:0][8:0]           queue_addr,
    output logic [3:0][63:0]          queue_data,
    input  logic [3:0]                queue_take,
    output logic                      queue_full,

    output logic [3:0]                done_valid,
    output logic [3:0][SLOT_BITS-1:0] done_slot,
    output logic [3:0]                burst_busy,

    output logic                      ev_fill,
    output logic                      ev_axi_error
);


    // Burst entries
    logic [3:0][SLOT_BITS-1:0]  burst_slot;
    logic [3:0][3:0]            burst_banks_done;
    logic [1:0]                 alloc_index;
    logic [1:0]                 receive_index;
    logic [4:0]                 beat;

    // Address channel
    logic                       ar_pending;
    logic [7:0]                 ar_tx;
    logic [7:0]                 ar_ty;

    assign start_ready = !burst_busy[alloc_index] && !ar_pending && !axi_arvalid;
    assign idle = !(|burst_busy) && !ar_pending && !axi_arvalid;

    always_ff @(posedge clk) begin
        if (start) begin
            burst_slot[alloc_index] <= start_slot;
            ar_tx <= start_tx;
            ar_ty <= start_ty;
        end
    end

    // Tile (tx, ty) starts 256 (240 ty + tx) bytes into the frame.
    logic [14:0] tile_index;
    logic [23:0] tile_page;

    assign tile_index = 15'({ar_ty, 8'd0}) - 15'({ar_ty, 4'd0}) + 15'(ar_tx);
    assign tile_page = src_base + 24'(tile_index);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_pending <= 1'b0;
            axi_arvalid <= 1'b0;
            axi_araddr <= 32'd0;
            alloc_index <= 2'd0;
        end else begin
            if (start) begin
                ar_pending <= 1'b1;
                alloc_index <= alloc_index + 2'd1;
            end else if (ar_pending && !axi_arvalid) begin
                ar_pending <= 1'b0;
            end

            if (ar_pending && !axi_arvalid) begin
                axi_arvalid <= 1'b1;
                axi_araddr <= {tile_page, 8'd0};
            end else if (axi_arready) begin
                axi_arvalid <= 1'b0;
            end
        end
    end

    assign ev_fill = axi_arvalid && axi_arready;

    // Read data
    logic [1:0]       beat_bank;
    logic [3:0]       queue_full_bank;
    logic             beat_accept;
    logic             beat_error;
    logic [8:0]       beat_addr;
    logic             beat_last;
    logic [63:0]      beat_data;

    // The queue counts clear in reset, so the channel is held off by a flop
    // that sets in the first cycle after the core reset.
    logic rready_enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rready_enable_q <= 1'b0;
        end else begin
            rready_enable_q <= 1'b1;
        end
    end

    assign beat_bank = {beat[2], beat[0]};
    assign axi_rready = rready_enable_q && !queue_full_bank[beat_bank];
    assign beat_accept = axi_rvalid && axi_rready;
    assign beat_error = (axi_rresp == 2'b10) || (axi_rresp == 2'b11);
    assign beat_addr = 9'({burst_slot[receive_index], beat[4:3], beat[1]});
    assign beat_last = (beat[4:3] == 2'd3) && beat[1];
    assign beat_data = beat_error ? 64'd0 : axi_rdata;
    assign ev_axi_error = beat_accept && beat_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= 5'd0;
            receive_index <= 2'd0;
        end else if (beat_accept) begin
            beat <= beat + 5'd1;
            if (beat == 5'd31) begin
                receive_index <= receive_index + 2'd1;
            end
        end
    end

    // Bank queues
    logic [3:0][1:0] queue_head;
    logic [3:0][1:0] queue_tail;
    logic [3:0][2:0] queue_count;
    logic [3:0][3:0][8:0]  entry_addr;
    logic [3:0][3:0][63:0] entry_data;
    logic [3:0][3:0][1:0]  entry_burst;
    logic [3:0][3:0]       entry_last;
    logic [3:0][1:0]       queue_burst;
    logic [3:0]            queue_last;

    for (genvar b = 0; b < 4; b++) begin : g_queue
        logic push;

        assign push = beat_accept && (beat_bank == 2'(b));

        for (genvar e = 0; e < 4; e++) begin : g_entry
            logic entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (queue_tail[b] == 2'(e))),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            logic [8:0]  addr;
            logic [63:0] data;
            logic [1:0]  burst;
            logic        last;

            always_ff @(posedge entry_clk) begin
                addr <= beat_addr;
                data <= beat_data;
                burst <= receive_index;
                last <= beat_last;
            end

            assign entry_addr[b][e] = addr;
            assign entry_data[b][e] = data;
            assign entry_burst[b][e] = burst;
            assign entry_last[b][e] = last;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_head[b] <= 2'd0;
                queue_tail[b] <= 2'd0;
                queue_count[b] <= 3'd0;
            end else begin
                if (push) begin
                    queue_tail[b] <= queue_tail[b] + 2'd1;
                end
                if (queue_take[b]) begin
                    queue_head[b] <= queue_head[b] + 2'd1;
                end
                if (push && !queue_take[b]) begin
                    queue_count[b] <= queue_count[b] + 3'd1;
                end else if (!push && queue_take[b]) begin
                    queue_count[b] <= queue_count[b] - 3'd1;
                end
            end
        end

        assign queue_valid[b] = queue_count[b] != 3'd0;
        assign queue_full_bank[b] = queue_count[b] == 3'd4;
        assign queue_addr[b] = entry_addr[b][queue_head[b]];
        assign queue_data[b] = entry_data[b][queue_head[b]];
        assign queue_burst[b] = entry_burst[b][queue_head[b]];
        assign queue_last[b] = entry_last[b][queue_head[b]];
    end

    assign queue_full = |queue_full_bank;

    // Completion, one cycle after the last write of a burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_busy <= 4'd0;
            burst_banks_done <= '0;
        end else begin
            for (int e = 0; e < 4; e++) begin
                if (done_valid[e]) begin
                    burst_busy[e] <= 1'b0;
                    burst_banks_done[e] <= 4'd0;
                end
            end
            if (start) begin
                burst_busy[alloc_index] <= 1'b1;
            end
            for (int b = 0; b < 4; b++) begin
                if (queue_take[b] && queue_last[b]) begin
                    case (queue_burst[b])
                        2'd0: burst_banks_done[0][b] <= 1'b1;
                        2'd1: burst_banks_done[1][b] <= 1'b1;
                        2'd2: burst_banks_done[2][b] <= 1'b1;
                        2'd3: burst_banks_done[3][b] <= 1'b1;
                    endcase
                end
            end
        end
    end

    for (genvar e = 0; e < 4; e++) begin : g_done
        assign done_valid[e] = burst_busy[e] && (&burst_banks_done[e]);
        assign done_slot[e] = burst_slot[e];
    end

    // Checks

    // The start state is random, so the checks wait for the first reset.
    // Neither flag loads anything that synthesis keeps.
    logic reset_seen = 1'b0;
    logic checks_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_on <= 1'b0;
        end else begin
            checks_on <= reset_seen;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_queue_checks
        assert property (@(posedge clk) disable iff (!reset_seen || !checks_on)
            !(beat_accept && beat_bank == 2'(b) && queue_count[b] == 3'd4 && !queue_take[b]));
        assert property (@(posedge clk) disable iff (!reset_seen || !checks_on)
            !(queue_take[b] && queue_count[b] == 3'd0));
    end

    // At most four bursts on the bus, and no beat without one
    logic [2:0] bursts_on_bus;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bursts_on_bus <= 3'd0;
        end else begin
            bursts_on_bus <= bursts_on_bus + 3'(ev_fill) - 3'(beat_accept && beat == 5'd31);
        end
    end

    assert property (@(posedge clk) disable iff (!reset_seen || !checks_on)
        bursts_on_bus <= 3'd4);
    assert property (@(posedge clk) disable iff (!reset_seen || !checks_on)
        !(axi_rvalid && bursts_on_bus == 3'd0));
    assert property (@(posedge clk) disable iff (!reset_seen || !checks_on)
        !(axi_rvalid && !burst_busy[receive_index]));
    assert property (@(posedge clk) disable iff (!reset_seen || !checks_on)
        !(beat_accept && axi_rlast != (beat == 5'd31)));
    assert property (@(posedge clk) disable iff (!reset_seen || !checks_on)
        !(start && !start_ready));

endmodule
