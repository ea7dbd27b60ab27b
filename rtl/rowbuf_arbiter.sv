// Row buffer port sharing: encoder during an upload, evaluator ahead of decoder otherwise
module rowbuf_arbiter (
    input  logic        upload_grant,
    input  logic        enc_rb_write_enable,
    input  logic [8:0]  enc_rb_write_addr,
    input  logic [31:0] enc_rb_write_data,
    input  logic        enc_rb_read_enable,
    input  logic [8:0]  enc_rb_read_addr,
    input  logic        dec_rb_write_enable,
    input  logic [8:0]  dec_rb_write_addr,
    input  logic [31:0] dec_rb_write_data,
    input  logic        dec_rb_read_req,
    input  logic [8:0]  dec_rb_read_addr,
    output logic        dec_rb_read_grant,
    input  logic        eval_rb_read_req,
    input  logic [8:0]  eval_rb_read_addr,
    output logic        rb_write_enable,
    output logic [8:0]  rb_write_addr,
    output logic [31:0] rb_write_data,
    output logic        rb_read_enable,
    output logic [8:0]  rb_read_addr
);

    assign dec_rb_read_grant = !upload_grant && dec_rb_read_req && !eval_rb_read_req;

    always_comb begin
        if (upload_grant) begin
            rb_write_enable = enc_rb_write_enable;
            rb_write_addr   = enc_rb_write_addr;
            rb_write_data   = enc_rb_write_data;
            rb_read_enable  = enc_rb_read_enable;
            rb_read_addr    = enc_rb_read_addr;
        end else begin
            rb_write_enable = dec_rb_write_enable;
            rb_write_addr   = dec_rb_write_addr;
            rb_write_data   = dec_rb_write_data;
            rb_read_enable  = eval_rb_read_req || dec_rb_read_req;
            rb_read_addr    = eval_rb_read_req ? eval_rb_read_addr : dec_rb_read_addr;
        end
    end

endmodule
