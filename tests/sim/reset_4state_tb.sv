// Four-state reset run: no control output of narew_acl is unknown once reset has acted.
`timescale 1ns/1ps
module reset_4state_tb;
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic hdr_valid = 1'b0;
    logic [255:0] hdr_meta = '0;
    logic [13:0] hdr_len = '0;
    logic [7:0] hdr_tag = '0;
    logic vrd_ready = 1'b1;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = '0;
    wire hdr_ready;
    wire vrd_valid;
    wire [23:0] vrd_action;
    wire [11:0] vrd_label;
    wire [7:0] vrd_tag;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire reg_irq;
    wire [7:0] scan_out;

    integer errors = 0;
    integer checking_core = 0;
    integer checking_reg = 0;
    integer cycles;

    narew_acl dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_meta(hdr_meta), .hdr_len(hdr_len), .hdr_tag(hdr_tag),
        .vrd_valid(vrd_valid), .vrd_ready(vrd_ready), .vrd_action(vrd_action), .vrd_label(vrd_label), .vrd_tag(vrd_tag),
        .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_irq(reg_irq),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    always #0.5 core_clk = ~core_clk;
    always #5.0 reg_clk = ~reg_clk;

    // CONTROL OUTPUTS KNOWN
    always @(posedge core_clk)
        if (checking_core && ($isunknown(hdr_ready) || $isunknown(vrd_valid))) begin
            errors = errors + 1;
            if (errors < 10)
                $display("RESET4 unknown core control output at %0t: hdr_ready=%b vrd_valid=%b", $time, hdr_ready, vrd_valid);
        end

    always @(posedge reg_clk)
        if (checking_reg && ($isunknown(reg_ack) || $isunknown(reg_irq))) begin
            errors = errors + 1;
            if (errors < 10)
                $display("RESET4 unknown register control output at %0t: reg_ack=%b reg_irq=%b", $time, reg_ack, reg_irq);
        end

    task automatic register_read(input [15:0] address, output [31:0] data);
        @(posedge reg_clk);
        reg_addr <= address;
        reg_we <= 1'b0;
        reg_req <= 1'b1;
        cycles = 0;
        while (reg_ack !== 1'b1 && cycles < 2000) begin
            @(posedge reg_clk);
            cycles = cycles + 1;
        end
        data = reg_rdata;
        reg_req <= 1'b0;
        while (reg_ack !== 1'b0 && cycles < 4000) begin
            @(posedge reg_clk);
            cycles = cycles + 1;
        end
        if (cycles >= 2000) begin
            errors = errors + 1;
            $display("RESET4 register read of %h timed out", address);
        end
    endtask

    logic [31:0] status;

    initial begin
        // RESET BOTH DOMAINS
        repeat (8) @(posedge reg_clk);
        checking_core = 1;
        checking_reg = 1;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // INITIALIZATION ENDS
        cycles = 0;
        while (hdr_ready !== 1'b1 && cycles < 1000) begin
            @(posedge core_clk);
            cycles = cycles + 1;
        end
        if (hdr_ready !== 1'b1) begin
            errors = errors + 1;
            $display("RESET4 hdr_ready never rose after reset");
        end

        // ONE LOOKUP ON THE INITIALIZED TABLES
        @(negedge core_clk);
        hdr_valid = 1'b1;
        hdr_tag = 8'h5a;
        hdr_len = 14'd64;
        while (!(hdr_ready === 1'b1)) @(negedge core_clk);
        @(posedge core_clk);
        #0.1 hdr_valid = 1'b0;
        cycles = 0;
        while (vrd_valid !== 1'b1 && cycles < 40) begin
            @(posedge core_clk);
            #0.1;
            cycles = cycles + 1;
        end
        if (vrd_valid !== 1'b1 || $isunknown(vrd_action) || $isunknown(vrd_label) || vrd_tag !== 8'h5a) begin
            errors = errors + 1;
            $display("RESET4 verdict after init: valid=%b action=%h label=%h tag=%h", vrd_valid, vrd_action, vrd_label, vrd_tag);
        end

        // ONE REGISTER READ
        register_read(16'h0004, status);
        if ($isunknown(status) || status[0] !== 1'b1) begin
            errors = errors + 1;
            $display("RESET4 STATUS read %h", status);
        end

        repeat (20) @(posedge core_clk);
        if (errors == 0)
            $display("RESET4 PASS");
        else
            $display("RESET4 FAIL: %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #20000;
        $display("RESET4 FAIL: watchdog");
        $finish;
    end
endmodule
