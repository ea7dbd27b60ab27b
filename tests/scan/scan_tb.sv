// Scan shift testbench for the final netlist
`timescale 1ns/10ps

module scan_tb;

    `include "chains.vh"

    localparam integer chains = 9;
    localparam integer flush_bits = 64;
    localparam integer max_length = 4096;
    localparam integer max_errors = 8;
    localparam real shift_period = 40.0;

    // Clocks of the tester, reg_clk shifted against clk
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    always #(shift_period / 2) clk = ~clk;
    initial begin
        #13.0;
        forever #(shift_period / 2) reg_clk = ~reg_clk;
    end

    logic [8:0] scan_in = 9'd0;
    wire  [8:0] scan_out;

    // Functional inputs held low, resets held released
    pahrump_warp dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .reg_clk       (reg_clk),
        .reg_rst_n     (1'b1),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (8'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (),
        .reg_rdata     (),
        .frame_start   (1'b0),
        .m_axi_araddr  (),
        .m_axi_arlen   (),
        .m_axi_arsize  (),
        .m_axi_arburst (),
        .m_axi_arcache (),
        .m_axi_arprot  (),
        .m_axi_arvalid (),
        .m_axi_arready (1'b0),
        .m_axi_rdata   (64'd0),
        .m_axi_rresp   (2'd0),
        .m_axi_rlast   (1'b0),
        .m_axi_rvalid  (1'b0),
        .m_axi_rready  (),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tuser  (),
        .m_axis_tlast  (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    logic [chains-1:0] flushed = '0;
    logic [chains-1:0] finished = '0;
    logic [chains-1:0] failed = '0;
    integer shifts [0:chains-1];

    // One shifter and checker per chain. The bit driven before edge n leaves scan_out
    // between edges n + length - 1 and n + length, so it is sampled before edge n + length.
    for (genvar chain = 0; chain < chains; chain++) begin : g_chain
        logic sent [0:flush_bits + 3 * max_length];

        initial begin : shift
            integer length;
            integer cycle;
            integer seed;
            integer errors;
            integer bit_index;
            logic expected;
            string phase;

            length = chain_length(chain);
            seed = 101 + chain;
            errors = 0;
            if (length < 1 || length > max_length) begin
                $display("SCAN FAIL chain %0d: length %0d out of range", chain, length);
                failed[chain] = 1'b1;
                flushed[chain] = 1'b1;
                finished[chain] = 1'b1;
            end else begin
                for (cycle = 0; cycle < flush_bits + 3 * length; cycle++) begin
                    if (chain < 8)
                        @(negedge clk);
                    else
                        @(negedge reg_clk);

                    // Check the bit sent length cycles ago
                    bit_index = cycle - length;
                    if (bit_index >= 0) begin
                        expected = sent[bit_index] ^ chain_inverts(chain);
                        if (scan_out[chain] !== expected) begin
                            if (bit_index < flush_bits)
                                phase = $sformatf("flush bit %0d", bit_index);
                            else if (bit_index < flush_bits + length)
                                phase = $sformatf("pattern 1 bit of flop %0d from scan_in",
                                                  flush_bits + length - 1 - bit_index);
                            else
                                phase = $sformatf("pattern 2 bit of flop %0d from scan_in",
                                                  flush_bits + 2 * length - 1 - bit_index);
                            if (errors < max_errors)
                                $display("SCAN FAIL chain %0d: %s, shift %0d, expected %b got %b",
                                         chain, phase, cycle, expected, scan_out[chain]);
                            errors++;
                            failed[chain] = 1'b1;
                        end
                    end
                    if (bit_index == flush_bits - 1)
                        flushed[chain] = 1'b1;

                    // Flush bits, then pattern 1 loaded, then pattern 2 loaded while pattern 1
                    // leaves, then zeros while pattern 2 leaves. The patterns change at random
                    // on about one shift in eight, because fully random data toggles most of
                    // the logic on every shift and triples the run time.
                    if (cycle < flush_bits)
                        sent[cycle] = $random(seed);
                    else if (cycle < flush_bits + 2 * length)
                        sent[cycle] = sent[cycle - 1] ^ (($random(seed) & 7) == 0);
                    else
                        sent[cycle] = 1'b0;
                    scan_in[chain] = sent[cycle];
                end
                shifts[chain] = flush_bits + 3 * length;
                if (errors > 0)
                    $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, errors, flush_bits + 2 * length);
                flushed[chain] = 1'b1;
                finished[chain] = 1'b1;
            end
        end
    end

    // Stop after the flush of every chain once any chain has failed
    initial begin : verdict
        integer chain;
        wait (&finished || (|failed && &flushed));
        if (|failed) begin
            for (chain = 0; chain < chains; chain++)
                if (failed[chain])
                    $display("SCAN FAIL chain %0d (length %0d) does not shift", chain, chain_length(chain));
            $fatal(1, "SCAN FAIL");
        end
        for (chain = 0; chain < chains; chain++)
            $display("chain %0d: length %0d, %0d shifts, flush and 2 patterns correct",
                     chain, chain_length(chain), shifts[chain]);
        $display("SCAN PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(shift_period * (flush_bits + 3 * max_length + 100));
        $fatal(1, "SCAN FAIL time-out");
    end

endmodule
