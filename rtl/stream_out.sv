// AXI4-Stream output with skid buffer
//
// Every filtered pixel is taken, straight into the output register when that
// is free and otherwise into a two-entry queue behind it. Stalls reach the
// pixel pipeline only through the registered out_ready, so out_ready falls
// while there is still room for every pixel the pipeline may have in flight.
module stream_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pix_valid,
    input  logic [31:0] pix_data,
    input  logic        pix_sof,
    input  logic        pix_eob,
    input  logic        pix_eof,
    output logic        out_ready,
    output logic        frame_end,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast
);

    // Two queue entries and the output register
    localparam logic [2:0] Capacity = 3'd3;

    // Entry: {eof, eob, sof, data}
    logic [34:0] incoming;

    assign incoming = {pix_eof, pix_eob, pix_sof, pix_data};

    // Skid queue
    logic [1:0][34:0] queue_q;
    logic             write_ptr_q;
    logic             read_ptr_q;
    logic [1:0]       queue_count_q;

    // Moves
    logic       transfer;
    logic       out_load;
    logic       from_queue;
    logic       out_valid_next;
    logic       queue_push;
    logic       queue_pop;
    logic [1:0] queue_count_next;
    logic [1:0] total_next;

    assign transfer       = m_axis_tvalid && m_axis_tready;
    assign out_load       = !m_axis_tvalid || m_axis_tready;
    assign from_queue     = queue_count_q != 2'd0;
    assign out_valid_next = !out_load || from_queue || pix_valid;
    assign queue_pop      = out_load && from_queue;
    assign queue_push     = pix_valid && !(out_load && !from_queue);

    assign queue_count_next = queue_count_q + 2'(queue_push) - 2'(queue_pop);
    assign total_next       = queue_count_next + 2'(out_valid_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q   <= 1'b0;
            read_ptr_q    <= 1'b0;
            queue_count_q <= 2'd0;
        end else begin
            if (queue_push) begin
                write_ptr_q <= !write_ptr_q;
            end
            if (queue_pop) begin
                read_ptr_q <= !read_ptr_q;
            end
            queue_count_q <= queue_count_next;
        end
    end

    // The slot at the write pointer takes every pixel, pushed or not, to keep
    // m_axis_tready off this wide enable. Whenever a pixel can arrive, that slot
    // is free or is being moved to the output register in the same cycle.
    always_ff @(posedge clk) begin
        if (pix_valid) begin
            queue_q[write_ptr_q] <= incoming;
        end
    end

    // Output register
    logic [34:0] out_next;
    logic        out_eof_q;

    assign out_next = from_queue ? queue_q[read_ptr_q] : incoming;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= out_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            m_axis_tdata <= out_next[31:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_eof_q    <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 1'b0;
        end else if (out_load) begin
            out_eof_q    <= out_next[34];
            m_axis_tlast <= out_next[33];
            m_axis_tuser <= out_next[32];
        end
    end

    // Pipeline back-pressure
    // A pixel can still arrive next cycle if out_ready is high now, and one
    // more the cycle after if we keep it high, so both need room. The reset
    // leaves it high, as nothing is in flight then and a low out_ready would
    // count as a stall.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_ready <= 1'b1;
        end else begin
            out_ready <= 3'(total_next) + 3'(out_ready) < Capacity;
        end
    end

    // Frame end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end <= 1'b0;
        end else begin
            frame_end <= transfer && out_eof_q;
        end
    end

    // No pixel arrives at a full queue
    assert property (@(posedge clk)
        !(queue_push && !queue_pop && queue_count_q == 2'd2));

endmodule
