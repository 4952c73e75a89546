// Four-state check that no control output of btr_port or btr_top is unknown after reset.
`timescale 1ns/100fs

module reset_x_probe #(
  parameter string NAME   = "",
  parameter string DOMAIN = "",
  parameter string RULE   = "always",  // or the valid that qualifies a data bus
  parameter int    WIDTH  = 1,
  parameter int    INDEX  = -1         // port number put into NAME and RULE
) (
  input logic             clk,
  input logic             armed,
  input logic             qualify,
  input logic [WIDTH-1:0] value
);

  string label;
  string rule_label;
  int    edges        = 0;
  int    unknown      = 0;
  int    idle_unknown = 0;

  // A conditional operator on $sformatf crashes Icarus 13, hence the if.
  initial begin
    label      = NAME;
    rule_label = RULE;
    if (INDEX >= 0)
      label = $sformatf(NAME, INDEX);
    if (INDEX >= 0 && RULE != "always")
      rule_label = $sformatf(RULE, INDEX);
    $display("PROBE %s %s %s %0d", label, DOMAIN, rule_label, WIDTH);
  end

  always @(posedge clk) begin
    if (armed) begin
      edges++;
      if (qualify !== 1'b0 && $isunknown(value)) begin
        if (unknown == 0)
          $display("UNKNOWN %0.4f ns %s = %b", $realtime, label, value);
        unknown++;
      end else if ($isunknown(value)) begin
        idle_unknown++;
      end
    end
  end

  final $display("EDGES %s %s %0d unknown %0d idle_unknown %0d", label, DOMAIN, edges, unknown, idle_unknown);

endmodule

module reset_x_tb;

  parameter bit TOP = 1'b0;

  localparam real RESET_NS     = 40.0;   // shortest reset the interface allows
  localparam int  IDLE_CYCLES  = 400;
  localparam int  TAIL_CYCLES  = 300;
  localparam int  BURST_START  = 100;
  localparam int  BURST_LENGTH = 96;

  // CLOCKS
  // Phases as in the main testbench, so edges of different clocks never meet.
  real  core_period = 0.941;
  real  mac_period  = 1.929;
  real  ring_period = 10.0;
  logic clk_core    = 1'b0;
  logic clk_mac     = 1'b0;
  logic clk_ring    = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1.3002;
    forever begin
      clk_mac = 1'b1;
      #(mac_period / 2.0);
      clk_mac = 1'b0;
      #(mac_period / 2.0);
    end
  end

  initial begin
    #1.0004;
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // RESETS AND ARMING
  // Each domain is checked from its first edge after the pins rise, ahead of the synchronizer
  // latency, since the output registers are already cleared during the reset.
  logic rst_core_n = 1'b0;
  logic rst_mac_n  = 1'b0;
  logic rst_ring_n = 1'b0;
  logic core_armed = 1'b0;
  logic mac_armed  = 1'b0;
  logic ring_armed = 1'b0;
  int   core_cycle = 0;
  int   failures   = 0;

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_mac_n  = 1'b1;
    rst_ring_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);
  end

  always @(negedge clk_core)
    core_armed <= rst_core_n & rst_mac_n & rst_ring_n;

  always @(negedge clk_mac)
    mac_armed <= rst_core_n & rst_mac_n & rst_ring_n;

  always @(negedge clk_ring)
    ring_armed <= rst_core_n & rst_mac_n & rst_ring_n;

  always @(posedge clk_core)
    if (core_armed)
      core_cycle++;

  task automatic fail(input string message);
    $display("ERROR %0.3f ns %s", $realtime, message);
    failures++;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // SHARED INPUTS
  logic [167:0] adc_drive [4];
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en       = 1'b0;
  logic         adc_random    = 1'b0;

  initial begin
    for (int port = 0; port < 4; port++)
      adc_drive[port] = '0;
  end

  always @(negedge clk_core) begin
    for (int port = 0; port < 4; port++)
      for (int part = 0; part < 6; part++)
        adc_drive[port][28*part +: 28] <= adc_random ? 28'($urandom) : 28'd0;
  end

  // One ring read of address 0 at the given hop, answered with the node's identifier.
  task automatic ring_read(input int hop, input logic [15:0] expected);
    logic [15:0] words [2];
    int          count;
    int          waited;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 3'(hop), 12'h000};
    @(negedge clk_ring);
    ring_in_data  = 16'd0;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    count  = 0;
    waited = 0;
    while (count < 2 && waited < 60) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        words[count] = ring_out_data;
        count++;
      end
      waited++;
    end
    if (count < 2)
      fail($sformatf("ring read of hop %0d did not return", hop));
    else if (words[0] !== {4'b0000, 1'b1, 11'h000} || words[1] !== expected)
      fail($sformatf("ring read of hop %0d returned %h %h", hop, words[0], words[1]));
    else
      $display("ACTIVITY ring read of hop %0d returned %h %h", hop, words[0], words[1]);
  endtask

  // WATCHDOG
  initial begin
    #20000.0;
    fail("watchdog at 20 us");
    $finish;
  end

  // RESULT
  task automatic finish_run();
    $display("CYCLES core %0d", core_cycle);
    $display("RESULT failures %0d", failures);
    $finish;
  endtask

  if (!TOP) begin : g_port

    // PARTITION
    logic        sym_valid;
    logic [3:0]  sym_count;
    logic [59:0] sym_data;
    logic        sym_first;
    logic        sym_last;
    logic        disp_valid  = 1'b0;
    logic [7:0]  disp_onu_id = '0;
    logic [17:0] disp_start  = '0;
    logic [17:0] disp_length = '0;
    logic        disp_frame  = 1'b0;
    logic        disp_credit;
    logic        rpt_valid;
    logic [31:0] rpt_data;
    logic [11:0] scan_out;

    btr_port dut (
      .clk_core       (clk_core),
      .clk_ring       (clk_ring),
      .rst_core_n     (rst_core_n),
      .rst_ring_n     (rst_ring_n),
      .adc_sample     (adc_drive[0]),
      .sym_valid      (sym_valid),
      .sym_count      (sym_count),
      .sym_data       (sym_data),
      .sym_first      (sym_first),
      .sym_last       (sym_last),
      .disp_valid     (disp_valid),
      .disp_onu_id    (disp_onu_id),
      .disp_start     (disp_start),
      .disp_length    (disp_length),
      .disp_frame     (disp_frame),
      .disp_credit    (disp_credit),
      .rpt_valid      (rpt_valid),
      .rpt_data       (rpt_data),
      .ring_in_valid  (ring_in_valid),
      .ring_in_data   (ring_in_data),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .scan_en        (scan_en),
      .scan_in        (12'd0),
      .scan_out       (scan_out)
    );

    // PROBES
    reset_x_probe #("sym_valid", "core")                       p_sym_valid (clk_core, core_armed, 1'b1, sym_valid);
    reset_x_probe #("sym_count", "core", "always", 4)          p_sym_count (clk_core, core_armed, 1'b1, sym_count);
    reset_x_probe #("sym_first", "core")                       p_sym_first (clk_core, core_armed, 1'b1, sym_first);
    reset_x_probe #("sym_last", "core")                        p_sym_last (clk_core, core_armed, 1'b1, sym_last);
    reset_x_probe #("disp_credit", "core")                     p_disp_credit (clk_core, core_armed, 1'b1, disp_credit);
    reset_x_probe #("rpt_valid", "core")                       p_rpt_valid (clk_core, core_armed, 1'b1, rpt_valid);
    reset_x_probe #("ring_out_valid", "ring")                  p_ring_valid (clk_ring, ring_armed, 1'b1, ring_out_valid);
    reset_x_probe #("scan_out", "core", "always", 12)          p_scan_out (clk_core, core_armed, 1'b1, scan_out);
    reset_x_probe #("sym_data", "core", "sym_valid", 60)       p_sym_data (clk_core, core_armed, sym_valid, sym_data);
    reset_x_probe #("rpt_data", "core", "rpt_valid", 32)       p_rpt_data (clk_core, core_armed, rpt_valid, rpt_data);
    reset_x_probe #("ring_out_data", "ring", "ring_out_valid", 16)
      p_ring_data (clk_ring, ring_armed, ring_out_valid, ring_out_data);

    // STIMULUS
    initial begin
      int  waited;
      bit  seen_last;
      bit  seen_report;
      bit  inject;
      inject = $test$plusargs("inject_x");
      #0.5;
      $display("START_X dut.dispatch_onu_id = %b before the first edge", dut.dispatch_onu_id);
      if (!$isunknown(dut.dispatch_onu_id))
        fail("a register without reset is defined before the first edge, so X is masked");
      wait (core_armed);
      $display("START_X dut.u_table.u_sram.u_macro.mem[255] = %h as the reset ends", dut.u_table.u_sram.u_macro.mem[255]);
      if (!$isunknown(dut.u_table.u_sram.u_macro.mem[255]))
        fail("an unwritten SRAM word is defined as the reset ends, so X is masked");

      // Deposit at a falling edge once the synchronized reset is low, so no reset or clock edge overwrites it.
      if (inject) begin
        wait (dut.core_reset === 1'b0);
        @(negedge clk_core);
        dut.u_control.pend_valid = 1'bx;
        $display("INJECT %0.3f ns dut.u_control.pend_valid set to X", $realtime);
      end

      // idle
      core_wait(IDLE_CYCLES);

      // frame and dispatch
      adc_random = 1'b1;
      disp_frame = 1'b1;
      core_wait(1);
      disp_frame = 1'b0;
      waited = 0;
      while (disp_credit !== 1'b1 && waited < 100) begin
        core_wait(1);
        waited++;
      end
      if (disp_credit !== 1'b1)
        fail("no credit after the frame start");
      disp_valid  = 1'b1;
      disp_onu_id = 8'd7;
      disp_start  = 18'(BURST_START);
      disp_length = 18'(BURST_LENGTH);
      core_wait(1);
      disp_valid  = 1'b0;
      disp_onu_id = '0;
      disp_start  = '0;
      disp_length = '0;
      $display("ACTIVITY dispatch at core cycle %0d, start %0d, length %0d", core_cycle, BURST_START, BURST_LENGTH);

      // burst and report
      seen_last   = 1'b0;
      seen_report = 1'b0;
      waited      = 0;
      while (!(seen_last && seen_report) && waited < 600) begin
        @(posedge clk_core);
        if (sym_valid === 1'b1 && sym_last === 1'b1)
          seen_last = 1'b1;
        if (rpt_valid === 1'b1) begin
          seen_report = 1'b1;
          $display("ACTIVITY report %h at core cycle %0d", rpt_data, core_cycle);
        end
        waited++;
      end
      if (!seen_last)
        fail("the burst's last symbol word did not come");
      if (!seen_report)
        fail("the burst's report did not come");
      adc_random = 1'b0;

      // ring
      ring_read(0, 16'hB701);

      core_wait(TAIL_CYCLES);
      finish_run();
    end

  end else begin : g_top

    // TOP
    logic [63:0] fec_data  [4];
    logic        fec_valid [4];
    logic        fec_first [4];
    logic        fec_last  [4];
    logic        mac_alloc_wr_en   = 1'b0;
    logic [6:0]  mac_alloc_wr_addr = '0;
    logic [63:0] mac_alloc_wr_data = '0;
    logic        mac_alloc_swap    = 1'b0;
    logic        mac_alloc_bank;
    logic        mac_alloc_ready;
    logic        mac_frame_start   = 1'b0;
    logic        mac_rpt_req       = 1'b0;
    logic        mac_rpt_ack;
    logic [31:0] mac_rpt_data;
    logic        mac_rpt_empty;
    logic [55:0] scan_out;

    btr_top dut (
      .clk_core          (clk_core),
      .clk_mac           (clk_mac),
      .clk_ring          (clk_ring),
      .rst_core_n        (rst_core_n),
      .rst_mac_n         (rst_mac_n),
      .rst_ring_n        (rst_ring_n),
      .adc0_sample       (adc_drive[0]),
      .adc1_sample       (adc_drive[1]),
      .adc2_sample       (adc_drive[2]),
      .adc3_sample       (adc_drive[3]),
      .fec0_data         (fec_data[0]),
      .fec0_valid        (fec_valid[0]),
      .fec0_first        (fec_first[0]),
      .fec0_last         (fec_last[0]),
      .fec1_data         (fec_data[1]),
      .fec1_valid        (fec_valid[1]),
      .fec1_first        (fec_first[1]),
      .fec1_last         (fec_last[1]),
      .fec2_data         (fec_data[2]),
      .fec2_valid        (fec_valid[2]),
      .fec2_first        (fec_first[2]),
      .fec2_last         (fec_last[2]),
      .fec3_data         (fec_data[3]),
      .fec3_valid        (fec_valid[3]),
      .fec3_first        (fec_first[3]),
      .fec3_last         (fec_last[3]),
      .mac_alloc_wr_en   (mac_alloc_wr_en),
      .mac_alloc_wr_addr (mac_alloc_wr_addr),
      .mac_alloc_wr_data (mac_alloc_wr_data),
      .mac_alloc_swap    (mac_alloc_swap),
      .mac_alloc_bank    (mac_alloc_bank),
      .mac_alloc_ready   (mac_alloc_ready),
      .mac_frame_start   (mac_frame_start),
      .mac_rpt_req       (mac_rpt_req),
      .mac_rpt_ack       (mac_rpt_ack),
      .mac_rpt_data      (mac_rpt_data),
      .mac_rpt_empty     (mac_rpt_empty),
      .ring_in_valid     (ring_in_valid),
      .ring_in_data      (ring_in_data),
      .ring_out_valid    (ring_out_valid),
      .ring_out_data     (ring_out_data),
      .scan_en           (scan_en),
      .scan_in           (56'd0),
      .scan_out          (scan_out)
    );

    // PROBES
    for (genvar port = 0; port < 4; port++) begin : g_fec
      reset_x_probe #(.NAME("fec%0d_valid"), .DOMAIN("core"), .INDEX(port))
        p_valid (clk_core, core_armed, 1'b1, fec_valid[port]);
      reset_x_probe #(.NAME("fec%0d_first"), .DOMAIN("core"), .INDEX(port))
        p_first (clk_core, core_armed, 1'b1, fec_first[port]);
      reset_x_probe #(.NAME("fec%0d_last"), .DOMAIN("core"), .INDEX(port))
        p_last (clk_core, core_armed, 1'b1, fec_last[port]);
      reset_x_probe #(.NAME("fec%0d_data"), .DOMAIN("core"), .RULE("fec%0d_valid"), .WIDTH(64), .INDEX(port))
        p_data (clk_core, core_armed, fec_valid[port], fec_data[port]);
    end

    // The top registers every partition output, and X optimism in the top's logic can hide an X
    // there, so the partition pins are checked as well.
    for (genvar port = 0; port < 4; port++) begin : g_partition
      reset_x_probe #(.NAME("u_port%0d.sym_valid"), .DOMAIN("core"), .INDEX(port))
        p_sym_valid (clk_core, core_armed, 1'b1, dut.port_sym_valid[port]);
      reset_x_probe #(.NAME("u_port%0d.sym_count"), .DOMAIN("core"), .WIDTH(4), .INDEX(port))
        p_sym_count (clk_core, core_armed, 1'b1, dut.port_sym_count[port]);
      reset_x_probe #(.NAME("u_port%0d.sym_first"), .DOMAIN("core"), .INDEX(port))
        p_sym_first (clk_core, core_armed, 1'b1, dut.port_sym_first[port]);
      reset_x_probe #(.NAME("u_port%0d.sym_last"), .DOMAIN("core"), .INDEX(port))
        p_sym_last (clk_core, core_armed, 1'b1, dut.port_sym_last[port]);
      reset_x_probe #(.NAME("u_port%0d.disp_credit"), .DOMAIN("core"), .INDEX(port))
        p_disp_credit (clk_core, core_armed, 1'b1, dut.port_credit[port]);
      reset_x_probe #(.NAME("u_port%0d.rpt_valid"), .DOMAIN("core"), .INDEX(port))
        p_rpt_valid (clk_core, core_armed, 1'b1, dut.port_rpt_valid[port]);
      reset_x_probe #(.NAME("u_port%0d.ring_out_valid"), .DOMAIN("ring"), .INDEX(port))
        p_ring_valid (clk_ring, ring_armed, 1'b1, dut.port_ring_valid[port + 1]);
      reset_x_probe #(.NAME("u_port%0d.sym_data"), .DOMAIN("core"), .RULE("u_port%0d.sym_valid"), .WIDTH(60),
                      .INDEX(port))
        p_sym_data (clk_core, core_armed, dut.port_sym_valid[port], dut.port_sym_data[port]);
      reset_x_probe #(.NAME("u_port%0d.rpt_data"), .DOMAIN("core"), .RULE("u_port%0d.rpt_valid"), .WIDTH(32),
                      .INDEX(port))
        p_rpt_data (clk_core, core_armed, dut.port_rpt_valid[port], dut.port_rpt_data[port]);
      reset_x_probe #(.NAME("u_port%0d.ring_out_data"), .DOMAIN("ring"), .RULE("u_port%0d.ring_out_valid"),
                      .WIDTH(16), .INDEX(port))
        p_ring_data (clk_ring, ring_armed, dut.port_ring_valid[port + 1], dut.port_ring_data[port + 1]);
    end

    reset_x_probe #("mac_alloc_bank", "mac")                   p_bank (clk_mac, mac_armed, 1'b1, mac_alloc_bank);
    reset_x_probe #("mac_alloc_ready", "mac")                  p_ready (clk_mac, mac_armed, 1'b1, mac_alloc_ready);
    reset_x_probe #("mac_rpt_ack", "mac")                      p_ack (clk_mac, mac_armed, 1'b1, mac_rpt_ack);
    reset_x_probe #("mac_rpt_empty", "mac")                    p_empty (clk_mac, mac_armed, 1'b1, mac_rpt_empty);
    reset_x_probe #("ring_out_valid", "ring")                  p_ring_valid (clk_ring, ring_armed, 1'b1, ring_out_valid);
    reset_x_probe #("scan_out", "core", "always", 56)          p_scan_out (clk_core, core_armed, 1'b1, scan_out);
    reset_x_probe #("mac_rpt_data", "mac", "mac_rpt_ack", 32)  p_rpt_data (clk_mac, mac_armed, mac_rpt_ack, mac_rpt_data);
    reset_x_probe #("ring_out_data", "ring", "ring_out_valid", 16)
      p_ring_data (clk_ring, ring_armed, ring_out_valid, ring_out_data);

    task automatic mac_write(input logic [6:0] address, input logic [63:0] data);
      int waited;
      waited = 0;
      @(negedge clk_mac);
      while (mac_alloc_ready !== 1'b1 && waited < 200) begin
        @(negedge clk_mac);
        waited++;
      end
      if (mac_alloc_ready !== 1'b1)
        fail("mac_alloc_ready stayed low");
      mac_alloc_wr_en   = 1'b1;
      mac_alloc_wr_addr = address;
      mac_alloc_wr_data = data;
      @(negedge clk_mac);
      mac_alloc_wr_en   = 1'b0;
      mac_alloc_wr_addr = '0;
      mac_alloc_wr_data = '0;
    endtask

    // STIMULUS
    initial begin
      int  waited;
      bit  seen_last;
      bit  inject;
      inject = $test$plusargs("inject_x");
      #0.5;
      $display("START_X dut.adc_word[0] = %h before the first edge", dut.adc_word[0]);
      if (!$isunknown(dut.adc_word[0]))
        fail("a register without reset is defined before the first edge, so X is masked");
      wait (core_armed);
      $display("START_X dut.u_reports.u_sram.u_macro.mem[255] = %h as the reset ends",
               dut.u_reports.u_sram.u_macro.mem[255]);
      if (!$isunknown(dut.u_reports.u_sram.u_macro.mem[255]))
        fail("an unwritten SRAM word is defined as the reset ends, so X is masked");

      // Deposit at a falling edge once the synchronized reset is low, so no reset or clock edge overwrites it.
      if (inject) begin
        wait (dut.u_port0.core_reset === 1'b0);
        @(negedge clk_core);
        dut.u_port0.u_control.pend_valid = 1'bx;
        $display("INJECT %0.3f ns dut.u_port0.u_control.pend_valid set to X", $realtime);
        wait (dut.mac_reset === 1'b0);
        @(negedge clk_mac);
        dut.u_lists.waiting = 1'bx;
        $display("INJECT %0.3f ns dut.u_lists.waiting set to X", $realtime);
      end

      // idle
      core_wait(IDLE_CYCLES);

      // list for port 0, other sub-lists empty
      mac_write(7'd0, {1'b1, 8'd7, 18'(BURST_START), 18'(BURST_LENGTH), 19'd0});
      mac_write(7'd1, 64'd0);
      mac_write(7'd32, 64'd0);
      mac_write(7'd64, 64'd0);
      mac_write(7'd96, 64'd0);

      // frame start with swap
      @(negedge clk_mac);
      adc_random      = 1'b1;
      mac_frame_start = 1'b1;
      mac_alloc_swap  = 1'b1;
      @(negedge clk_mac);
      mac_frame_start = 1'b0;
      mac_alloc_swap  = 1'b0;
      $display("ACTIVITY frame start with swap at core cycle %0d", core_cycle);

      // burst on port 0
      seen_last = 1'b0;
      waited    = 0;
      while (!seen_last && waited < 800) begin
        @(posedge clk_core);
        if (fec_valid[0] === 1'b1 && fec_last[0] === 1'b1)
          seen_last = 1'b1;
        waited++;
      end
      if (!seen_last)
        fail("the burst's last fec word did not come on port 0");
      else
        $display("ACTIVITY last fec word of port 0 at core cycle %0d", core_cycle);
      adc_random = 1'b0;
      core_wait(100);

      // report read
      @(negedge clk_mac);
      mac_rpt_req = 1'b1;
      waited      = 0;
      while (mac_rpt_ack !== 1'b1 && waited < 200) begin
        @(negedge clk_mac);
        waited++;
      end
      if (mac_rpt_ack !== 1'b1)
        fail("no report acknowledge");
      else if (mac_rpt_empty !== 1'b0)
        fail("report buffer empty after the burst");
      else
        $display("ACTIVITY report %h read at core cycle %0d", mac_rpt_data, core_cycle);
      mac_rpt_req = 1'b0;
      waited      = 0;
      while (mac_rpt_ack !== 1'b0 && waited < 200) begin
        @(negedge clk_mac);
        waited++;
      end

      // ring
      ring_read(0, 16'hB700);
      ring_read(1, 16'hB701);

      core_wait(TAIL_CYCLES);
      finish_run();
    end

  end

endmodule
