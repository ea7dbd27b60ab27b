// Frame acceptance, the cache flush ahead of each frame, and the upload grant.
// A frame_start is judged in the cycle it is high. An accepted frame holds the
// flush request until the cache reports the flush done, then starts the decoder
// and the evaluator with frame_begin and stays busy until frame_end.
module frame_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_start,
    input  logic        ctrl_enable,
    input  logic        ctrl_upload_req,
    input  logic [31:8] src_base,
    input  logic        mesh_valid,
    output logic        frame_busy,
    output logic        upload_grant,
    output logic        frame_begin,
    output logic [31:8] frame_src_base,
    output logic        cache_flush_req,
    input  logic        cache_flush_done,
    input  logic        frame_end,
    output logic        ev_frame_done,
    output logic        ev_frame_skip,
    output logic        ev_frame_overrun
);

    logic overrun;
    logic skip;
    logic accept;
    logic mesh_blocked;
    logic flushed;
    logic finished;

    // Judging a frame start
    assign mesh_blocked = ctrl_upload_req || upload_grant || !mesh_valid;
    assign overrun      = frame_start && frame_busy;
    assign skip         = frame_start && !frame_busy && ctrl_enable && mesh_blocked;
    assign accept       = frame_start && !frame_busy && ctrl_enable && !mesh_blocked;

    assign flushed  = cache_flush_req && cache_flush_done;
    assign finished = frame_busy && !cache_flush_req && frame_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy       <= 1'b0;
            cache_flush_req  <= 1'b0;
            frame_begin      <= 1'b0;
            upload_grant     <= 1'b0;
            ev_frame_done    <= 1'b0;
            ev_frame_skip    <= 1'b0;
            ev_frame_overrun <= 1'b0;
        end else begin
            if (accept) begin
                frame_busy <= 1'b1;
            end else if (finished) begin
                frame_busy <= 1'b0;
            end

            if (accept) begin
                cache_flush_req <= 1'b1;
            end else if (flushed) begin
                cache_flush_req <= 1'b0;
            end

            frame_begin <= flushed;

            // The grant waits for the end of a frame and falls with the request
            if (upload_grant) begin
                upload_grant <= ctrl_upload_req;
            end else begin
                upload_grant <= ctrl_upload_req && !frame_busy;
            end

            ev_frame_done    <= finished;
            ev_frame_skip    <= skip;
            ev_frame_overrun <= overrun;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            frame_src_base <= src_base;
        end
    end

endmodule
