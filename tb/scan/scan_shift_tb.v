// Shift a random pattern through all scan chains and log scan_in and scan_out every cycle
`timescale 1ns/1ps

module scan_shift_tb;

    reg         shift_clock = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    integer     cycles;
    integer     seed = 1;
    integer     log;
    integer     cycle;

    // Func inputs idle, cores in reset
    phv_file dut (
        .clk(shift_clock), .reg_clk(shift_clock),
        .rst_n(1'b0), .reg_rst_n(1'b0),
        .scan_en(1'b1), .test_mode(1'b1),
        .scan_in(scan_in), .scan_out(scan_out),
        .hdr_in_valid(1'b0), .hdr_in_sop(1'b0), .hdr_in_data(512'd0), .hdr_in_meta(32'd0),
        .hdr_in_ready(), .hdr_out_ready(1'b0), .hdr_out_valid(), .hdr_out_sop(),
        .hdr_out_data(), .hdr_out_meta(),
        .pkt_valid(), .pkt_ctx(),
        .ext_valid(1'b0), .ext_ready(), .ext_ctx(6'd0), .ext_half(1'b0), .ext_table(4'd0),
        .key_valid(), .key_ctx(), .key_table(), .key_data(),
        .upd_valid(1'b0), .upd_ready(), .upd_ctx(6'd0), .upd_half(1'b0), .upd_last(1'b0),
        .upd_slot(56'd0), .upd_be(16'd0), .upd_data(128'd0),
        .pt_in_valid(1'b0), .pt_in_data(384'd0), .pt_out_valid(), .pt_out_data(),
        .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
        .reg_ack(), .reg_rdata()
    );

    // Both clocks in phase at 100 MHz, scan_in changes mid high phase
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 800;
        void'($value$plusargs("seed=%d", seed));
        log = $fopen("shift.log", "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #4 $fdisplay(log, "%b %b", scan_in, scan_out);
            #1 shift_clock = 1'b1;
            #2 scan_in = $random(seed);
            #3 shift_clock = 1'b0;
        end
        $fclose(log);
        $display("shifted %0d cycles", cycles);
        $finish;
    end

endmodule
