`timescale 1ns/1ps

module dsp_tb;
  import btr_pkg::*;

  localparam int DEPTH = 16384;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.4705 clk = ~clk;

  // VECTORS
  logic [170:0] stim [DEPTH];
  logic [48:0]  starts [DEPTH];
  logic [31:0]  estimates [DEPTH];
  logic [65:0]  syms [DEPTH];
  logic [58:0]  ends [DEPTH];
  logic [31:0]  config_words [8];
  string        dir;
  int           total_words;
  int           burst_count;
  int           sym_count_expected;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = "build/dsp/vectors";
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/starts.hex"}, starts);
    $readmemh({dir, "/est.hex"}, estimates);
    $readmemh({dir, "/sym.hex"}, syms);
    $readmemh({dir, "/ends.hex"}, ends);
    $readmemh({dir, "/config.hex"}, config_words);
    total_words = config_words[4];
    burst_count = config_words[5];
    sym_count_expected = config_words[6];
  end

  // DEVICE UNDER TEST
  logic [167:0]                 est_word;
  logic                         est_in_valid;
  logic                         est_in_first;
  logic                         est_valid;
  logic [15:0]                  est_phase;
  logic [15:0]                  est_line;
  logic [167:0]                 interp_word;
  logic                         interp_valid;
  logic                         interp_first;
  logic                         interp_last;
  logic [15:0]                  start_freq;
  logic [15:0]                  start_phase;
  logic [15:0]                  start_ref;
  logic                         start_live;
  logic                         start_taken;
  logic [2*LANES-1:0]           lane_offset;
  logic [LANES*SAMPLE_BITS-1:0] lane_mu;
  logic                         lane_twelve;
  logic                         sym_valid;
  logic [3:0]                   sym_count;
  logic [LANES*SOFT_BITS-1:0]   sym_data;
  logic                         sym_first;
  logic                         sym_last;
  logic                         end_valid;
  logic [15:0]                  end_freq;
  logic [15:0]                  end_phase;
  logic                         end_locked;
  logic [15:0]                  end_line;
  logic [9:0]                   end_err;

  phase_estimator u_estimator (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .word_in   (est_word),
    .in_valid  (est_in_valid),
    .in_first  (est_in_first),
    .est_valid (est_valid),
    .est_phase (est_phase),
    .est_line  (est_line)
  );

  farrow_interp u_interp (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .word_in     (interp_word),
    .valid       (interp_valid),
    .first       (interp_first),
    .last        (interp_last),
    .lane_offset (lane_offset),
    .lane_mu     (lane_mu),
    .lane_twelve (lane_twelve),
    .sym_valid   (sym_valid),
    .sym_count   (sym_count),
    .sym_data    (sym_data),
    .sym_first   (sym_first),
    .sym_last    (sym_last)
  );

  timing_loop u_loop (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .est_valid   (est_valid),
    .est_phase   (est_phase),
    .est_line    (est_line),
    .start_freq  (start_freq),
    .start_phase (start_phase),
    .start_ref   (start_ref),
    .start_live  (start_live),
    .start_taken (start_taken),
    .kp          (config_words[0][3:0]),
    .ki          (config_words[1][3:0]),
    .lock_line   (config_words[2][15:0]),
    .lock_err    (config_words[3][15:0]),
    .valid       (interp_valid),
    .last        (interp_last),
    .lane_offset (lane_offset),
    .lane_mu     (lane_mu),
    .lane_twelve (lane_twelve),
    .sym_valid   (sym_valid),
    .sym_count   (sym_count),
    .sym_data    (sym_data),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .end_valid   (end_valid),
    .end_freq    (end_freq),
    .end_phase   (end_phase),
    .end_locked  (end_locked),
    .end_line    (end_line),
    .end_err     (end_err)
  );

  // STREAM AND DELAY LINE
  int cycle = -8;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 0 && cycle < total_words) begin
      est_word     <= stim[cycle][167:0];
      est_in_valid <= stim[cycle][168];
      est_in_first <= stim[cycle][169];
    end else begin
      est_word     <= {6{$urandom}};
      est_in_valid <= 1'b0;
      est_in_first <= 1'b0;
    end
    if (cycle >= 32 && cycle < total_words + 32) begin
      interp_word  <= stim[cycle-32][167:0];
      interp_valid <= stim[cycle-32][168];
      interp_first <= stim[cycle-32][169];
      interp_last  <= stim[cycle-32][170];
    end else begin
      interp_word  <= {6{$urandom}};
      interp_valid <= 1'b0;
      interp_first <= 1'b0;
      interp_last  <= 1'b0;
    end
    if (cycle == -2)
      reset <= 1'b0;
  end

  // BURST CONTROL
  // Start values are shown from the burst's first word until they are taken, and are random otherwise.
  int first_cycles [$];
  int last_cycles [$];
  int take_index = 0;
  int est_index = 0;
  int end_index = 0;
  int sym_index = 0;
  logic [6:0] valid_history = '0;

  always @(posedge clk) begin
    if (est_in_first)
      first_cycles.push_back(cycle);
    if (interp_valid && interp_last)
      last_cycles.push_back(cycle);
    if (take_index < burst_count && first_cycles.size() > take_index)
      {start_live, start_freq, start_phase, start_ref} <= starts[take_index];
    else
      {start_live, start_freq, start_phase, start_ref} <= {$urandom, $urandom};
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      valid_history <= {valid_history[5:0], interp_valid};

      if (start_taken) begin
        if (take_index >= burst_count || first_cycles.size() <= take_index) begin
          $display("FAIL cycle %0d: start_taken without a burst", cycle);
          errors++;
        end else if (cycle != first_cycles[take_index] + 30) begin
          $display("FAIL cycle %0d: start_taken of burst %0d, first word at %0d", cycle, take_index, first_cycles[take_index]);
          errors++;
        end
        take_index <= take_index + 1;
      end

      if (est_valid) begin
        if ({est_phase, est_line} !== estimates[est_index]) begin
          $display("FAIL cycle %0d: burst %0d estimate %h %h, model %h", cycle, est_index, est_phase, est_line, estimates[est_index]);
          errors++;
        end
        est_index <= est_index + 1;
      end

      if (sym_valid !== valid_history[6]) begin
        $display("FAIL cycle %0d: sym_valid %b, expected %b", cycle, sym_valid, valid_history[6]);
        errors++;
      end

      if (sym_valid) begin
        if ({sym_first, sym_last, sym_count, sym_data} !== syms[sym_index]) begin
          $display("FAIL cycle %0d: word %0d sym %b %b %0d %h, model %h", cycle, sym_index, sym_first, sym_last, sym_count, sym_data, syms[sym_index]);
          errors++;
        end
        sym_index <= sym_index + 1;
      end else if (sym_count !== 4'd0 || sym_data !== '0 || sym_first !== 1'b0 || sym_last !== 1'b0) begin
        $display("FAIL cycle %0d: idle sym word not zero", cycle);
        errors++;
      end

      if (end_valid) begin
        if ({end_freq, end_phase, end_locked, end_line, end_err} !== ends[end_index]) begin
          $display("FAIL cycle %0d: burst %0d end %h %h %b %h %h, model %h", cycle, end_index, end_freq, end_phase, end_locked, end_line, end_err, ends[end_index]);
          errors++;
        end
        if (last_cycles.size() <= end_index || cycle != last_cycles[end_index] + 10) begin
          $display("FAIL cycle %0d: end_valid of burst %0d out of time", cycle, end_index);
          errors++;
        end
        end_index <= end_index + 1;
      end

      if (errors > 20) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // END OF RUN
  initial begin
    wait (total_words > 0);
    repeat (total_words + 80) @(posedge clk);
    if (est_index != burst_count || end_index != burst_count || sym_index != sym_count_expected) begin
      $display("FAIL: %0d of %0d estimates, %0d of %0d ends, %0d of %0d sym words",
               est_index, burst_count, end_index, burst_count, sym_index, sym_count_expected);
      errors++;
    end
    $display("bursts %0d, sym words %0d, errors %0d", burst_count, sym_index, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
