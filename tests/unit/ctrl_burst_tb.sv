// Unit bench of burst control and the ONU table with a stand-in for the loop.
`timescale 1ns/1ps
module ctrl_burst_tb;
  import btr_pkg::*;

  localparam int TAKE_DELAY = 30;   // in_first at the input stage to start_taken
  localparam int END_DELAY  = 42;   // last word at the input stage to end_valid

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.4705 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                  disp_valid = 0;
  logic [7:0]            disp_onu_id = 0;
  logic [FRAME_BITS-1:0] disp_start = 0;
  logic [FRAME_BITS-1:0] disp_length = 0;
  logic                  disp_frame = 0;
  logic                  disp_credit;
  logic                  in_valid, in_first, in_last;
  logic                  word_valid, word_first, word_last;
  logic [167:0]          word;
  logic                  table_read_request, table_read_valid, table_write_request, table_sweep_done;
  logic [7:0]            table_read_onu, table_write_onu;
  logic [31:0]           table_read_data, table_write_data;
  logic [15:0]           start_freq, start_phase, start_ref;
  logic                  start_live;
  logic                  start_taken = 0;
  logic                  end_valid = 0;
  logic [15:0]           end_freq = 0, end_phase = 0, end_line = 0;
  logic                  end_locked = 0;
  logic [9:0]            end_err = 0;
  logic                  rpt_valid;
  logic [31:0]           rpt_data;
  logic [1:0]            status;
  logic [1:0]            status_clear = 0;
  logic [15:0]           burst_count, unlocked_count;

  burst_ctrl dut (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .disp_valid (disp_valid), .disp_onu_id (disp_onu_id), .disp_start (disp_start),
    .disp_length (disp_length), .disp_frame (disp_frame), .disp_credit (disp_credit),
    .in_valid (in_valid), .in_first (in_first), .in_last (in_last),
    .table_read_request (table_read_request), .table_read_onu (table_read_onu),
    .table_read_valid (table_read_valid), .table_read_data (table_read_data),
    .table_write_request (table_write_request), .table_write_onu (table_write_onu),
    .table_write_data (table_write_data), .table_sweep_done (table_sweep_done),
    .start_freq (start_freq), .start_phase (start_phase), .start_ref (start_ref),
    .start_live (start_live), .start_taken (start_taken),
    .end_valid (end_valid), .end_freq (end_freq), .end_phase (end_phase), .end_locked (end_locked),
    .end_line (end_line), .end_err (end_err),
    .rpt_valid (rpt_valid), .rpt_data (rpt_data),
    .status (status), .status_clear (status_clear),
    .burst_count (burst_count), .unlocked_count (unlocked_count)
  );

  onu_table u_table (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .read_request (table_read_request), .read_onu (table_read_onu),
    .read_valid (table_read_valid), .read_data (table_read_data),
    .write_request (table_write_request), .write_onu (table_write_onu),
    .write_data (table_write_data), .sweep_done (table_sweep_done)
  );

  sample_input u_input (
    .clk (clk), .reset (reset), .adc_sample ('0),
    .in_valid (in_valid), .in_first (in_first), .in_last (in_last),
    .word (word), .word_valid (word_valid), .word_first (word_first), .word_last (word_last)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // FRAME CYCLE SEEN BY THE BENCH
  // Restarts 16 cycles after disp_frame, counting the words at the input stage pins.
  int bench_cycle = -1;
  int lead = -1;
  always @(posedge clk) begin
    if (reset) begin
      bench_cycle <= -1;
      lead <= -1;
    end else begin
      if (disp_frame) lead <= 1;
      else if (lead > 0 && lead < 15) lead <= lead + 1;
      else if (lead == 15) lead <= -1;
      if (lead == 15 && !disp_frame) bench_cycle <= 0;
      else if (bench_cycle >= 0) bench_cycle <= bench_cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (!reset && bench_cycle >= 0) begin
      check(dut.frame_cycle == FRAME_BITS'(bench_cycle), $sformatf("frame cycle %0d, expected %0d", dut.frame_cycle, bench_cycle));
    end
  end

  // LOOP STAND-IN
  // Takes the start values TAKE_DELAY cycles after the first word and gives end values
  // END_DELAY cycles after the last word.
  typedef struct {
    logic [15:0] freq;
    logic [15:0] phase;
    logic [15:0] ref_value;
    logic        live;
  } start_t;

  start_t taken [$];
  int     first_cycles [$];
  int     take_at [$];
  int     end_at [$];
  logic [15:0] next_end_freq [$];
  logic [15:0] next_end_phase [$];
  logic        next_end_locked [$];

  always @(posedge clk) begin
    if (word_valid && word_first) begin
      first_cycles.push_back(cycle);
      take_at.push_back(cycle + TAKE_DELAY);
    end
    if (word_valid && word_last) end_at.push_back(cycle + END_DELAY);
  end

  always @(negedge clk) begin
    start_taken <= 1'b0;
    end_valid   <= 1'b0;
    if (take_at.size() != 0 && take_at[0] == cycle) begin
      void'(take_at.pop_front());
      start_taken <= 1'b1;
    end
    if (end_at.size() != 0 && end_at[0] == cycle) begin
      void'(end_at.pop_front());
      end_valid  <= 1'b1;
      end_freq   <= next_end_freq.size()   ? next_end_freq.pop_front()   : 16'h0;
      end_phase  <= next_end_phase.size()  ? next_end_phase.pop_front()  : 16'h0;
      end_locked <= next_end_locked.size() ? next_end_locked.pop_front() : 1'b0;
      end_line   <= 16'h1234;
      end_err    <= 10'd17;
    end
  end

  always @(posedge clk) begin
    if (start_taken) taken.push_back('{start_freq, start_phase, start_ref, start_live});
  end

  // CREDITS AND REPORTS
  int credits = 0;
  int last_report = -100;
  logic [31:0] reports [$];
  always @(posedge clk) begin
    if (!reset && disp_credit) credits <= credits + 1;
    if (!reset && rpt_valid) begin
      check(cycle - last_report >= 5, "report words closer than 5 cycles");
      last_report <= cycle;
      reports.push_back(rpt_data);
    end
  end

  // STIMULUS
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic frame();
    disp_frame <= 1'b1;
    tick();
    disp_frame <= 1'b0;
  endtask

  task automatic dispatch(input logic [7:0] onu, input int start, input int length);
    check(credits > 0, $sformatf("dispatch of ONU %0d without a credit", onu));
    credits = credits - 1;
    disp_valid  <= 1'b1;
    disp_onu_id <= onu;
    disp_start  <= FRAME_BITS'(start);
    disp_length <= FRAME_BITS'(length);
    tick();
    disp_valid <= 1'b0;
  endtask

  task automatic wait_frame_cycle(input int target);
    while (bench_cycle != target) tick();
  endtask

  task automatic wait_credit();
    int timeout = 0;
    while (credits == 0 && timeout < 2000) begin
      tick();
      timeout++;
    end
    check(credits > 0, "no credit came back");
  endtask

  function automatic logic [15:0] ref_of(input int frame_cycle);
    return 16'((longint'(frame_cycle) * 46514) % 65536);
  endfunction

  typedef struct {
    logic [7:0] onu;
    int         start;
    bit         live;
  } live_case_t;

  // ONU, start and expected flag: A, A at guard 4, B, B at 10, 11 and 12
  live_case_t live_plan [6] = '{
    '{8'd21, 1100, 1'b0}, '{8'd21, 1144, 1'b1}, '{8'd22, 1188, 1'b0},
    '{8'd22, 1238, 1'b1}, '{8'd22, 1289, 1'b1}, '{8'd22, 1341, 1'b0}
  };

  int frame_start_cycle;
  int window_words;
  int reports_before;

  initial begin
    tick(5);
    reset <= 1'b0;

    // FIRST CREDIT WAITS FOR THE SWEEP AND A FRAME
    $display("cycle %0d: first credit waits for the sweep and a frame", cycle);
    tick(20);
    frame();
    tick(100);
    check(credits == 0, "credit before the table sweep ended");
    while (!table_sweep_done) tick();
    tick(3);
    check(credits == 1, $sformatf("%0d credits after the sweep, expected 1", credits));
    tick(10);
    check(credits == 1, "more than one first credit");

    // BURST AT FRAME CYCLE 0, DISPATCHED DURING THE LEAD
    frame();
    tick(2);
    dispatch(8'd7, 0, 40);
    next_end_freq.push_back(16'h1111);
    next_end_phase.push_back(16'h2222);
    next_end_locked.push_back(1'b1);
    wait_frame_cycle(0);
    check(in_valid && in_first, "first word not flagged at frame cycle 0");
    window_words = 0;
    while (in_valid) begin
      check(in_last == (window_words == 39), "in_last misplaced");
      window_words++;
      tick();
    end
    check(window_words == 40, $sformatf("window of %0d words, expected 40", window_words));
    check(taken.size() == 1 && taken[0].freq == 0 && taken[0].phase == 0 && taken[0].ref_value == 0,
          "start values of the first burst");

    // A-A WITH THE NEXT START VALUES IN FLIGHT
    $display("cycle %0d: a-a with the next start values in flight", cycle);
    // ONU 7 again 12 cycles after the end, so its start values are taken just after the end write.
    wait_credit();
    dispatch(8'd7, 52, 40);
    next_end_freq.push_back(16'h3333);
    next_end_phase.push_back(16'h4444);
    next_end_locked.push_back(1'b1);
    wait_frame_cycle(140);
    check(taken.size() == 2, "second burst not taken");
    check(taken[1].freq == 16'h1111 && taken[1].phase == 16'h2222, "A-A: in-flight start values not forwarded");
    check(taken[1].ref_value == ref_of(52), "A-A: start_ref");

    // A-B-A: ONU 9 in between, ONU 7 pending while its end values arrive
    wait_credit();
    dispatch(8'd9, 200, 40);
    next_end_freq.push_back(16'h5555);
    next_end_phase.push_back(16'h6666);
    next_end_locked.push_back(1'b1);
    wait_credit();
    dispatch(8'd7, 244, 40);
    next_end_freq.push_back(16'h7777);
    next_end_phase.push_back(16'h8888);
    next_end_locked.push_back(1'b0);
    wait_frame_cycle(400);
    check(taken.size() == 4, "A-B-A bursts not taken");
    check(taken[2].freq == 16'h0000 && taken[2].phase == 16'h0000, "A-B-A: ONU 9 start values");
    check(taken[3].freq == 16'h3333 && taken[3].phase == 16'h4444, "A-B-A: pending start values not forwarded");

    // UNLOCKED END WRITES NOTHING
    wait_credit();
    dispatch(8'd7, 500, 40);
    next_end_locked.push_back(1'b1);
    next_end_freq.push_back(16'h9999);
    next_end_phase.push_back(16'haaaa);
    wait_frame_cycle(540);
    check(taken.size() == 5 && taken[4].freq == 16'h3333, "unlocked burst changed the table");
    check(status[1], "unlocked status bit not set");

    // DISPATCH IN THE CYCLE OF AN END WRITE
    // The read waits one cycle and sees the new entry.
    wait_credit();
    while (!(end_at.size() != 0 && end_at[0] == cycle + 1)) tick();
    tick();
    dispatch(8'd7, 700, 40);
    check(u_table.read_waiting, "read that met a write was not held");
    next_end_locked.push_back(1'b1);
    next_end_freq.push_back(16'h0101);
    next_end_phase.push_back(16'h0202);
    wait_frame_cycle(760);
    check(taken.size() == 6 && taken[5].freq == 16'h9999 && taken[5].phase == 16'haaaa,
          "read that met a write did not see it");

    // LATE DISPATCH
    $display("cycle %0d: late dispatch", cycle);
    wait_credit();
    reports_before = reports.size();
    dispatch(8'd3, 100, 40);
    tick(10);
    check(status[0], "late status bit not set");
    check(credits == 1, "credit of a late burst not returned");
    check(reports.size() == reports_before + 1 && reports[$] == {2'b00, 8'd3, 1'b1, 21'd0}, "late report word");
    status_clear <= 2'b01;
    tick();
    status_clear <= 2'b00;
    tick();
    check(!status[0], "late status bit not cleared");

    // GUARD TIME VIOLATION MAKES THE SECOND BURST LATE
    $display("cycle %0d: guard time violation makes the second burst late", cycle);
    wait_credit();
    dispatch(8'd4, 900, 40);
    next_end_locked.push_back(1'b0);
    wait_credit();
    dispatch(8'd5, 942, 40);
    wait_frame_cycle(960);
    check(status[0], "burst inside the guard time was not discarded");
    status_clear <= 2'b01;
    tick();
    status_clear <= 2'b00;

    // LIVE START VALUES
    // A burst of the running burst's ONU is flagged live while that burst's end values are still
    // to come at the take, which is below a guard of 12 cycles.
    $display("cycle %0d: live start values", cycle);
    foreach (live_plan[index]) begin
      wait_credit();
      dispatch(live_plan[index].onu, live_plan[index].start, 40);
      next_end_locked.push_back(1'b1);
      next_end_freq.push_back(16'(index));
      next_end_phase.push_back(16'(index));
      wait_frame_cycle(live_plan[index].start + 34);
      check(taken[$].live == live_plan[index].live,
            $sformatf("burst at %0d: start_live %b", live_plan[index].start, taken[$].live));
    end
    tick(60);

    // PENDING BURST WHOSE FRAME ENDS
    $display("cycle %0d: pending burst whose frame ends", cycle);
    wait_credit();
    dispatch(8'd6, 3000, 40);
    frame();
    tick(20);
    check(status[0], "burst of an ended frame not discarded");

    // BURST PAST THE END OF A SHORT FRAME
    // It is discarded as soon as disp_frame is seen, so the credit serves the next frame's cycle 0.
    $display("cycle %0d: BURST PAST THE END OF A SHORT FRAME", cycle);
    wait_credit();
    status_clear <= 2'b01;
    tick(20);
    status_clear <= 2'b00;
    dispatch(8'd8, 10000, 40);
    tick(5);
    check(!status[0], "burst of a running frame discarded early");
    frame();
    tick(3);
    check(status[0] && credits == 1, "burst past the frame's end not discarded at disp_frame");
    dispatch(8'd9, 0, 40);
    wait_frame_cycle(0);
    check(in_first, "burst at cycle 0 after an early discard did not start");
    status_clear <= 2'b01;
    tick();
    status_clear <= 2'b00;
    tick(100);

    // NEXT-FRAME BURST DURING THE LEAD IS NOT STARTED EARLY
    $display("cycle %0d: next-frame burst during the lead is not started early", cycle);
    wait_credit();
    frame();
    tick(1);
    dispatch(8'd6, 0, 40);
    tick(5);
    check(!in_valid, "next-frame burst started during the lead");
    wait_frame_cycle(0);
    check(in_first, "next-frame burst did not start at cycle 0");
    tick(200);

    // CORE RESET IN MID-BURST
    $display("cycle %0d: core reset in mid-burst", cycle);
    wait_credit();
    dispatch(8'd2, 300, 100);
    wait_frame_cycle(320);
    reports_before = reports.size();
    reset <= 1'b1;
    tick(40);
    reset <= 1'b0;
    end_at.delete();
    take_at.delete();
    credits = 0;
    tick(2);
    check(!in_valid && status == 2'b00 && burst_count == 0, "state after core reset");
    frame();
    tick(100);
    check(credits == 0, "credit during the sweep after a reset");
    tick(200);
    check(credits == 1, "first credit after reset");
    check(reports.size() == reports_before, "report of a burst dropped by reset");

    tick(10);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
