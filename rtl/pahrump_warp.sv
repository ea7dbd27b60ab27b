// Pahrump-warp mesh-warp engine, top level
module pahrump_warp #(
    parameter int TILE_SLOTS = 64
) (
    // Core clock and reset
    input  logic        clk,
    input  logic        rst_n,

    // Register port
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Frame start
    input  logic        frame_start,

    // AXI4 read master
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic [2:0]  m_axi_arsize,
    output logic [1:0]  m_axi_arburst,
    output logic [3:0]  m_axi_arcache,
    output logic [2:0]  m_axi_arprot,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,

    // AXI4-Stream output
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Resets
    logic core_rst_n;
    logic reg_side_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reg_side_rst_n)
    );

    // Register bridge and register file
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    reg_bridge u_reg_bridge (
        .reg_clk         (reg_clk),
        .reg_reset_n     (reg_side_rst_n),
        .core_rst_async_n(rst_n),
        .clk             (clk),
        .core_reset_n    (core_rst_n),
        .reg_rst_async_n (reg_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata)
    );

    logic        ctrl_enable;
    logic        ctrl_upload_req;
    logic [31:8] src_base;
    logic        mesh_point_valid;
    logic [31:0] mesh_point;
    logic        mesh_point_ready;
    logic        frame_busy;
    logic        upload_grant;
    logic        mesh_valid;
    logic [15:0] mesh_bits;
    logic        ev_mesh_commit;
    logic        ev_mesh_overflow;
    logic        ev_frame_done;
    logic        ev_frame_skip;
    logic        ev_frame_overrun;
    logic        ev_axi_error;
    logic        ev_fill;
    logic        ev_miss;
    logic        ev_stall;
    logic [15:0] decode_cycles;

    reg_file u_reg_file (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_enable      (scan_en),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .ctrl_enable      (ctrl_enable),
        .ctrl_upload_req  (ctrl_upload_req),
        .src_base         (src_base),
        .mesh_point_valid (mesh_point_valid),
        .mesh_point       (mesh_point),
        .mesh_point_ready (mesh_point_ready),
        .frame_busy       (frame_busy),
        .upload_grant     (upload_grant),
        .mesh_valid       (mesh_valid),
        .mesh_bits        (mesh_bits),
        .decode_cycles    (decode_cycles),
        .ev_mesh_commit   (ev_mesh_commit),
        .ev_mesh_overflow (ev_mesh_overflow),
        .ev_frame_done    (ev_frame_done),
        .ev_frame_skip    (ev_frame_skip),
        .ev_frame_overrun (ev_frame_overrun),
        .ev_axi_error     (ev_axi_error),
        .ev_fill          (ev_fill),
        .ev_miss          (ev_miss),
        .ev_stall         (ev_stall)
    );

    // Frame control
    logic        frame_begin;
    logic [31:8] frame_src_base;
    logic        cache_flush_req;
    logic        cache_flush_done;
    logic        frame_end;

    frame_sequencer u_frame_sequencer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .frame_start      (frame_start),
        .ctrl_enable      (ctrl_enable),
        .ctrl_upload_req  (ctrl_upload_req),
        .src_base         (src_base),
        .mesh_valid       (mesh_valid),
        .frame_busy       (frame_busy),
        .upload_grant     (upload_grant),
        .frame_begin      (frame_begin),
        .frame_src_base   (frame_src_base),
        .cache_flush_req  (cache_flush_req),
        .cache_flush_done (cache_flush_done),
        .frame_end        (frame_end),
        .ev_frame_done    (ev_frame_done),
        .ev_frame_skip    (ev_frame_skip),
        .ev_frame_overrun (ev_frame_overrun)
    );

    // Mesh code stores and row buffer ports
    logic [1:0]        enc_code_enable;
    logic [1:0]        enc_code_write;
    logic [1:0][8:0]   enc_code_addr;
    logic [1:0][31:0]  enc_code_wdata;
    logic [1:0]        dec_code_enable;
    logic [1:0][8:0]   dec_code_addr;
    logic [1:0][31:0]  code_rdata;

    logic        enc_rb_write_enable;
    logic [8:0]  enc_rb_write_addr;
    logic [31:0] enc_rb_write_data;
    logic        enc_rb_read_enable;
    logic [8:0]  enc_rb_read_addr;
    logic        dec_rb_write_enable;
    logic [8:0]  dec_rb_write_addr;
    logic [31:0] dec_rb_write_data;
    logic        dec_rb_read_req;
    logic [8:0]  dec_rb_read_addr;
    logic        dec_rb_read_grant;
    logic        eval_rb_read_req;
    logic [8:0]  eval_rb_read_addr;
    logic        rb_write_enable;
    logic [8:0]  rb_write_addr;
    logic [31:0] rb_write_data;
    logic        rb_read_enable;
    logic [8:0]  rb_read_addr;
    logic [31:0] rb_read_data;

    mesh_encoder u_mesh_encoder (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_enable       (scan_en),
        .upload_grant      (upload_grant),
        .mesh_point_valid  (mesh_point_valid),
        .mesh_point        (mesh_point),
        .mesh_point_ready  (mesh_point_ready),
        .mesh_valid        (mesh_valid),
        .mesh_bits         (mesh_bits),
        .ev_mesh_commit    (ev_mesh_commit),
        .ev_mesh_overflow  (ev_mesh_overflow),
        .code0_enable      (enc_code_enable[0]),
        .code0_write       (enc_code_write[0]),
        .code0_addr        (enc_code_addr[0]),
        .code0_wdata       (enc_code_wdata[0]),
        .code1_enable      (enc_code_enable[1]),
        .code1_write       (enc_code_write[1]),
        .code1_addr        (enc_code_addr[1]),
        .code1_wdata       (enc_code_wdata[1]),
        .rb_write_enable   (enc_rb_write_enable),
        .rb_write_addr     (enc_rb_write_addr),
        .rb_write_data     (enc_rb_write_data),
        .rb_read_enable    (enc_rb_read_enable),
        .rb_read_addr      (enc_rb_read_addr),
        .rb_read_data      (rb_read_data)
    );

    logic [5:0] rows_decoded;
    logic [5:0] row_release;

    mesh_decoder u_mesh_decoder (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_enable       (scan_en),
        .frame_begin       (frame_begin),
        .code0_enable      (dec_code_enable[0]),
        .code0_addr        (dec_code_addr[0]),
        .code0_rdata       (code_rdata[0]),
        .code1_enable      (dec_code_enable[1]),
        .code1_addr        (dec_code_addr[1]),
        .code1_rdata       (code_rdata[1]),
        .rb_write_enable   (dec_rb_write_enable),
        .rb_write_addr     (dec_rb_write_addr),
        .rb_write_data     (dec_rb_write_data),
        .rb_read_req       (dec_rb_read_req),
        .rb_read_addr      (dec_rb_read_addr),
        .rb_read_grant     (dec_rb_read_grant),
        .rb_read_data      (rb_read_data),
        .rows_decoded      (rows_decoded),
        .row_release       (row_release),
        .decode_cycles     (decode_cycles)
    );

    rowbuf_arbiter u_rowbuf_arbiter (
        .upload_grant        (upload_grant),
        .enc_rb_write_enable (enc_rb_write_enable),
        .enc_rb_write_addr   (enc_rb_write_addr),
        .enc_rb_write_data   (enc_rb_write_data),
        .enc_rb_read_enable  (enc_rb_read_enable),
        .enc_rb_read_addr    (enc_rb_read_addr),
        .dec_rb_write_enable (dec_rb_write_enable),
        .dec_rb_write_addr   (dec_rb_write_addr),
        .dec_rb_write_data   (dec_rb_write_data),
        .dec_rb_read_req     (dec_rb_read_req),
        .dec_rb_read_addr    (dec_rb_read_addr),
        .dec_rb_read_grant   (dec_rb_read_grant),
        .eval_rb_read_req    (eval_rb_read_req),
        .eval_rb_read_addr   (eval_rb_read_addr),
        .rb_write_enable     (rb_write_enable),
        .rb_write_addr       (rb_write_addr),
        .rb_write_data       (rb_write_data),
        .rb_read_enable      (rb_read_enable),
        .rb_read_addr        (rb_read_addr)
    );

    sram_rowbuf u_rowbuf (
        .clk          (clk),
        .write_enable (rb_write_enable),
        .write_addr   (rb_write_addr),
        .write_data   (rb_write_data),
        .read_enable  (rb_read_enable),
        .read_addr    (rb_read_addr),
        .read_data    (rb_read_data)
    );

    // The encoder owns the code stores during an upload, the decoder otherwise.
    sram_code u_code0 (
        .clk    (clk),
        .enable (upload_grant ? enc_code_enable[0] : dec_code_enable[0]),
        .write  (upload_grant & enc_code_write[0]),
        .addr   (upload_grant ? enc_code_addr[0] : dec_code_addr[0]),
        .wdata  (enc_code_wdata[0]),
        .rdata  (code_rdata[0])
    );

    sram_code u_code1 (
        .clk    (clk),
        .enable (upload_grant ? enc_code_enable[1] : dec_code_enable[1]),
        .write  (upload_grant & enc_code_write[1]),
        .addr   (upload_grant ? enc_code_addr[1] : dec_code_addr[1]),
        .wdata  (enc_code_wdata[1]),
        .rdata  (code_rdata[1])
    );

    // Patch evaluator
    logic               coord_valid;
    logic               coord_ready;
    logic signed [19:0] coord_x;
    logic signed [19:0] coord_y;
    logic               coord_sof;
    logic               coord_eob;
    logic               coord_eof;
    logic [15:0]        coord_line;
    logic               span_valid;
    logic               span_ready;
    logic [15:0]        span_line;
    logic signed [13:0] span_x0;
    logic signed [13:0] span_x1;
    logic signed [13:0] span_y0;
    logic signed [13:0] span_y1;

    patch_evaluator u_patch_evaluator (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .frame_begin    (frame_begin),
        .rows_decoded   (rows_decoded),
        .row_release    (row_release),
        .rb_read_req    (eval_rb_read_req),
        .rb_read_addr   (eval_rb_read_addr),
        .rb_read_data   (rb_read_data),
        .coord_valid    (coord_valid),
        .coord_ready    (coord_ready),
        .coord_x        (coord_x),
        .coord_y        (coord_y),
        .coord_sof      (coord_sof),
        .coord_eob      (coord_eob),
        .coord_eof      (coord_eof),
        .coord_line     (coord_line),
        .span_valid     (span_valid),
        .span_ready     (span_ready),
        .span_line      (span_line),
        .span_x0        (span_x0),
        .span_x1        (span_x1),
        .span_y0        (span_y0),
        .span_y1        (span_y1)
    );

    // Tile cache and its banks
    logic [3:0]        bank_enable;
    logic [3:0]        bank_write;
    logic [3:0][8:0]   bank_addr;
    logic [3:0][63:0]  bank_wdata;
    logic [3:0][63:0]  bank_rdata;
    logic              win_valid;
    logic [3:0][29:0]  win_pixels;
    logic [5:0]        win_fx;
    logic [5:0]        win_fy;
    logic              win_sof;
    logic              win_eob;
    logic              win_eof;
    logic              pipe_advance;
    logic              out_ready;

    tile_cache #(
        .TILE_SLOTS (TILE_SLOTS)
    ) u_tile_cache (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .flush_req      (cache_flush_req),
        .flush_done     (cache_flush_done),
        .src_base       (frame_src_base),
        .coord_valid    (coord_valid),
        .coord_ready    (coord_ready),
        .coord_x        (coord_x),
        .coord_y        (coord_y),
        .coord_sof      (coord_sof),
        .coord_eob      (coord_eob),
        .coord_eof      (coord_eof),
        .coord_line     (coord_line),
        .span_valid     (span_valid),
        .span_ready     (span_ready),
        .span_line      (span_line),
        .span_x0        (span_x0),
        .span_x1        (span_x1),
        .span_y0        (span_y0),
        .span_y1        (span_y1),
        .bank_enable    (bank_enable),
        .bank_write     (bank_write),
        .bank_addr      (bank_addr),
        .bank_wdata     (bank_wdata),
        .bank_rdata     (bank_rdata),
        .axi_araddr     (m_axi_araddr),
        .axi_arvalid    (m_axi_arvalid),
        .axi_arready    (m_axi_arready),
        .axi_rdata      (m_axi_rdata),
        .axi_rresp      (m_axi_rresp),
        .axi_rlast      (m_axi_rlast),
        .axi_rvalid     (m_axi_rvalid),
        .axi_rready     (m_axi_rready),
        .win_valid      (win_valid),
        .win_pixels     (win_pixels),
        .win_fx         (win_fx),
        .win_fy         (win_fy),
        .win_sof        (win_sof),
        .win_eob        (win_eob),
        .win_eof        (win_eof),
        .pipe_advance   (pipe_advance),
        .out_ready      (out_ready),
        .ev_fill        (ev_fill),
        .ev_miss        (ev_miss),
        .ev_stall       (ev_stall),
        .ev_axi_error   (ev_axi_error)
    );

    sram_bank u_bank0 (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[0]),
        .wdata  (bank_wdata[0]),
        .rdata  (bank_rdata[0])
    );

    sram_bank u_bank1 (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[1]),
        .wdata  (bank_wdata[1]),
        .rdata  (bank_rdata[1])
    );

    sram_bank u_bank2 (
        .clk    (clk),
        .enable (bank_enable[2]),
        .write  (bank_write[2]),
        .addr   (bank_addr[2]),
        .wdata  (bank_wdata[2]),
        .rdata  (bank_rdata[2])
    );

    sram_bank u_bank3 (
        .clk    (clk),
        .enable (bank_enable[3]),
        .write  (bank_write[3]),
        .addr   (bank_addr[3]),
        .wdata  (bank_wdata[3]),
        .rdata  (bank_rdata[3])
    );

    // Filter and stream output
    logic        pix_valid;
    logic [31:0] pix_data;
    logic        pix_sof;
    logic        pix_eob;
    logic        pix_eof;

    bilinear_filter u_bilinear_filter (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .advance    (pipe_advance),
        .win_valid  (win_valid),
        .win_pixels (win_pixels),
        .win_fx     (win_fx),
        .win_fy     (win_fy),
        .win_sof    (win_sof),
        .win_eob    (win_eob),
        .win_eof    (win_eof),
        .pix_valid  (pix_valid),
        .pix_data   (pix_data),
        .pix_sof    (pix_sof),
        .pix_eob    (pix_eob),
        .pix_eof    (pix_eof)
    );

    stream_out u_stream_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_sof       (pix_sof),
        .pix_eob       (pix_eob),
        .pix_eof       (pix_eof),
        .out_ready     (out_ready),
        .frame_end     (frame_end),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

    // Constant burst shape: 32 beats of 8 bytes, incrementing
    assign m_axi_arlen   = 8'd31;
    assign m_axi_arsize  = 3'd3;
    assign m_axi_arburst = 2'b01;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot  = 3'b000;

    // Scan chains are stitched after placement.
    assign scan_out = 9'd0;

endmodule
