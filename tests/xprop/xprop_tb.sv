// Four-state testbench: no unknown control output after reset
`timescale 1ns/1ps

module xprop_tb;

    localparam integer check_cycles = 2000;

    // Clocks and inputs, every input known from time 0
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    always #4.54545 clk = ~clk;
    initial begin
        #3.7;
        forever #10.0 reg_clk = ~reg_clk;
    end

    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = 8'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic        frame_start = 1'b0;
    logic        m_axi_arready = 1'b1;
    logic [63:0] m_axi_rdata = 64'd0;
    logic [1:0]  m_axi_rresp = 2'd0;
    logic        m_axi_rlast = 1'b0;
    logic        m_axi_rvalid = 1'b0;
    logic        m_axis_tready = 1'b0;

    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic [2:0]  m_axi_arsize;
    logic [1:0]  m_axi_arburst;
    logic [3:0]  m_axi_arcache;
    logic [2:0]  m_axi_arprot;
    logic        m_axi_arvalid;
    logic        m_axi_rready;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic [8:0]  scan_out;

    pahrump_warp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .frame_start   (frame_start),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    // Checks, from the release of both resets
    localparam integer outputs = 15;
    logic   checking = 1'b0;
    integer cycle = 0;
    integer unknown_count [0:outputs-1];
    integer first_unknown [0:outputs-1];
    string  output_name [0:outputs-1];

    task automatic expect_known(input integer index, input string name, input logic [63:0] value,
                                input integer width);
        output_name[index] = name;
        value &= (64'd1 << width) - 1;
        if ($isunknown(value)) begin
            if (unknown_count[index] == 0) begin
                first_unknown[index] = cycle;
                $display("XPROP FAIL %s is %0h at clk cycle %0d after reset", name, value, cycle);
            end
            unknown_count[index]++;
        end
    endtask

    // Core-side outputs. The read address counts only with m_axi_arvalid and the pixel
    // data only with m_axis_tvalid, as in AXI4 and AXI4-Stream.
    always @(negedge clk) if (checking) begin
        cycle++;
        expect_known(0, "m_axi_arvalid", m_axi_arvalid, 1);
        expect_known(1, "m_axi_rready", m_axi_rready, 1);
        expect_known(2, "m_axi_arlen", m_axi_arlen, 8);
        expect_known(3, "m_axi_arsize", m_axi_arsize, 3);
        expect_known(4, "m_axi_arburst", m_axi_arburst, 2);
        expect_known(5, "m_axi_arcache", m_axi_arcache, 4);
        expect_known(6, "m_axi_arprot", m_axi_arprot, 3);
        expect_known(7, "m_axis_tvalid", m_axis_tvalid, 1);
        expect_known(8, "m_axis_tuser", m_axis_tuser, 1);
        expect_known(9, "m_axis_tlast", m_axis_tlast, 1);
        expect_known(10, "scan_out", scan_out, 9);
        if (m_axi_arvalid === 1'b1)
            expect_known(11, "m_axi_araddr", m_axi_araddr, 32);
        if (m_axis_tvalid === 1'b1)
            expect_known(12, "m_axis_tdata", m_axis_tdata, 32);
    end

    // Register-side outputs. The read data counts only while reg_ack is high.
    always @(negedge reg_clk) if (checking) begin
        expect_known(13, "reg_ack", reg_ack, 1);
        if (reg_ack === 1'b1)
            expect_known(14, "reg_rdata", reg_rdata, 32);
    end

    // Register host, four-phase, on the falling edge of reg_clk
    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        integer wait_cycles;
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        for (wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
            if (wait_cycles == 200)
                $fatal(1, "XPROP FAIL no reg_ack for address %0d", address);
            @(negedge reg_clk);
        end
        read_data = reg_rdata;
        reg_req = 1'b0;
        for (wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
            if (wait_cycles == 200)
                $fatal(1, "XPROP FAIL reg_ack stays high for address %0d", address);
            @(negedge reg_clk);
        end
    endtask

    initial begin : run
        integer index;
        integer failed;
        logic [31:0] read_data;

        for (index = 0; index < outputs; index++) begin
            unknown_count[index] = 0;
            output_name[index] = "";
        end

        // Both resets for 200 ns with the clocks running
        #200.0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        @(negedge clk);
        checking = 1'b1;

        // A few accesses and a frame start that is skipped for want of a mesh
        access(1'b0, 8'h00, 32'd0, read_data);
        if (read_data !== 32'h5057_0001)
            $fatal(1, "XPROP FAIL ID reads %h", read_data);
        access(1'b1, 8'h01, 32'd1, read_data);
        access(1'b0, 8'h02, 32'd0, read_data);
        @(negedge clk) frame_start = 1'b1;
        @(negedge clk) frame_start = 1'b0;
        access(1'b0, 8'h08, 32'd0, read_data);
        access(1'b1, 8'h01, 32'd2, read_data);

        // The sink takes beats for the second half of the run
        wait (cycle >= check_cycles / 2);
        @(negedge clk) m_axis_tready = 1'b1;
        wait (cycle >= check_cycles);
        failed = 0;
        for (index = 0; index < outputs; index++)
            if (unknown_count[index] > 0) begin
                $display("XPROP FAIL %s unknown in %0d samples, first at clk cycle %0d",
                         output_name[index], unknown_count[index], first_unknown[index]);
                failed++;
            end
        if (failed > 0)
            $fatal(1, "XPROP FAIL %0d outputs unknown after reset", failed);
        $display("XPROP PASS %0d clk cycles after reset, no unknown control output", cycle);
        $finish;
    end

    // Watchdog
    initial begin
        #100000.0;
        $fatal(1, "XPROP FAIL time-out");
    end

endmodule
