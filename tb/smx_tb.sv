// ============================================================================
// smx_tb.sv
// Self-checking top-level testbench of Louny-SMX
// ============================================================================

`timescale 1ns / 1ps

module smx_tb;

  import smx_pkg::*;
  import smx_tb_arith::*;
  import smx_tb_model::*;
  import smx_tb_stimulus::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real RING_PERIOD   = 10.0;
  localparam real RING_PHASE    = 3.141;
  localparam real WATCHDOG_NS   = 15000.0;
  localparam real NEVER         = 1.0e18;
  localparam int  ERROR_LIMIT   = 20;
  localparam int  TRACK_LIMIT   = 48;
  localparam int  WRITE_BOUND   = 24;
  localparam int  STATUS_POLLS  = 40;
  localparam int  DRAIN_CYCLES  = 3000;
  localparam int  QUIET_CYCLES  = 120;

  string test_name;
  real   core_period;
  real   core_high;
  real   core_low;
  int    errors;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic          core_clk;
  logic          core_rst_n;
  logic          s_valid;
  logic [2047:0] s_data;
  logic          s_ready;
  logic          a_valid;
  logic [511:0]  a_data;
  logic          st_valid;
  logic [71:0]   st_data;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  smx_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_valid        (s_valid),
    .s_data         (s_data),
    .s_ready        (s_ready),
    .a_valid        (a_valid),
    .a_data         (a_data),
    .st_valid       (st_valid),
    .st_data        (st_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.847;
    period_ps = int'(core_period * 1000.0);
    core_high = (period_ps / 2) / 1000.0;
    core_low  = (period_ps - period_ps / 2) / 1000.0;
    core_clk  = 1'b0;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts off a core edge and its period is no multiple of
  // the core period, so the crossing sees every phase.
  initial begin : ring_clock
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Core edge bookkeeping
  // --------------------------------------------------------------------------
  longint core_edge       = 0;
  int     core_low_edges  = 0;
  int     core_high_edges = 0;

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR [%s] core edge %0d, %0.3f ns: %s", test_name, core_edge, $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: error limit reached");
      $fatal(1, "smx_tb stopped after %0d errors", errors);
    end
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR [%s] watchdog expired at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "smx_tb watchdog");
  end

  // --------------------------------------------------------------------------
  // Stimulus source
  // --------------------------------------------------------------------------
  smx_tb_source source;

  // --------------------------------------------------------------------------
  // Configuration events and hypotheses
  // --------------------------------------------------------------------------
  // Every commit seen by the ring model is an event. Its copy reaches the core
  // at an unknown time between the edge at which the node took the write (t0)
  // and the edge of the first STATUS read that returned 0 (t1). A block whose
  // first beat falls in that window may carry either configuration, so the
  // scoreboard keeps one track per possible history and drops a track as soon
  // as an output disagrees with it.
  bit [63:0]   ev_rows     [$];
  bit          ev_start    [$];
  real         ev_t0       [$];
  real         ev_t1       [$];
  bit          ev_optional [$];
  smx_tb_track tracks      [$];

  function automatic void take_block(score_block_t score, int block, real first_time);
    smx_tb_track pending [$];
    smx_tb_track ready   [$];
    smx_tb_track track;
    smx_tb_track copy;
    real         write_bound;
    int          e;
    bit          can_apply;
    bit          can_skip;

    write_bound = first_time + WRITE_BOUND * core_period;
    pending     = tracks;
    while (pending.size() > 0) begin
      track = pending.pop_front();
      e     = track.next_event;
      if (e >= ev_rows.size()) begin
        ready.push_back(track);
        continue;
      end
      can_apply = ev_t0[e] < write_bound;
      can_skip  = ev_t1[e] >= first_time;
      if (can_apply) begin
        copy               = track.clone();
        copy.rows          = ev_rows[e];
        copy.start_pending = copy.start_pending | ev_start[e];
        copy.next_event    = e + 1;
        copy.skip_time     = -1.0;
        copy.applied[e]    = block;
        pending.push_back(copy);
      end
      if (ev_optional[e] && !can_skip) begin
        copy            = track.clone();
        copy.next_event = e + 1;
        copy.skip_time  = -1.0;
        copy.applied[e] = -1;
        pending.push_back(copy);
      end
      if (can_skip) begin
        track.skip_time = first_time;
        ready.push_back(track);
      end
    end

    if (ready.size() == 0)
      fail($sformatf("block %0d: no configuration history fits its start time", block));
    if (ready.size() > TRACK_LIMIT) begin
      fail($sformatf("block %0d: %0d open configuration histories, more than the bench follows", block, ready.size()));
      while (ready.size() > TRACK_LIMIT)
        void'(ready.pop_back());
    end
    foreach (ready[h])
      ready[h].run_block(score, block);
    tracks = ready;
  endfunction

  // A STATUS read of 0 bounds every earlier commit. Histories that kept the
  // old configuration for a block starting after that read are dropped.
  function automatic void bound_events(real read_time);
    smx_tb_track keep [$];
    int          e;
    foreach (ev_t1[k])
      if (ev_t1[k] == NEVER && ev_t0[k] < read_time)
        ev_t1[k] = read_time;
    foreach (tracks[h]) begin
      e = tracks[h].next_event;
      if (e < ev_rows.size() && !ev_optional[e] && tracks[h].skip_time >= 0.0 && ev_t1[e] < tracks[h].skip_time)
        continue;
      keep.push_back(tracks[h]);
    end
    if (keep.size() == 0)
      fail($sformatf("STATUS read 0 at %0.3f ns, yet a block that started later kept the old configuration", read_time));
    else
      tracks = keep;
  endfunction

  // --------------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------------
  beat_block_t in_beats;
  bit          beat_taken  = 0;
  int          in_count    = 0;
  longint      in_first_edge;
  real         in_first_time;
  int          block_count = 0;
  longint      block_first_edge [$];
  longint      block_last_edge  [$];
  real         block_first_time [$];

  typedef struct packed {
    int     block;
    int     beat;
    longint due;
  } a_slot_t;

  a_slot_t a_slots       [$];
  int      a_unscheduled [$];
  bit      latency_known = 0;
  int      a_latency     = 0;

  function automatic void schedule_block(int block);
    a_slot_t slot;
    for (int b = 0; b < BEATS; b++) begin
      slot.block = block;
      slot.beat  = b;
      slot.due   = block_last_edge[block] + a_latency + b * WORD_CYCLES;
      a_slots.push_back(slot);
    end
  endfunction

  function automatic void block_accepted(longint last_edge);
    int block;
    block = block_count++;
    block_first_edge.push_back(in_first_edge);
    block_last_edge.push_back(last_edge);
    block_first_time.push_back(in_first_time);
    take_block(smx_tb_format::unpack_beats(in_beats), block, in_first_time);
    if (latency_known)
      schedule_block(block);
    else
      a_unscheduled.push_back(block);
  endfunction

  function automatic void beat_accepted(bit [2047:0] data, longint taken_edge, real taken_time);
    if (in_count == 0) begin
      in_first_edge = taken_edge;
      in_first_time = taken_time;
    end
    in_beats[in_count] = data;
    in_count++;
    if (in_count == BEATS) begin
      in_count = 0;
      block_accepted(taken_edge);
    end
  endfunction

  // One driver owns the stream port and works through the stream's items.
  smx_tb_stream stream;
  bit           offering    = 0;
  int           held_cycles = 0;

  initial begin : stream_driver
    drive_item_t item;
    forever begin
      @(negedge core_clk);
      if (offering && beat_taken)
        offering = 1'b0;
      while (!offering && stream.items.size() > 0 && stream.items[0].kind >= ITEM_RESET_LOW) begin
        item       = stream.items.pop_front();
        core_rst_n = (item.kind == ITEM_RESET_HIGH);
        if (item.kind == ITEM_RESET_LOW)
          in_count = 0;
      end
      if (!offering) begin
        if (stream.items.size() == 0) begin
          s_valid = 1'b0;
        end else begin
          item     = stream.items.pop_front();
          offering = (item.kind == ITEM_BEAT);
          s_valid  = (item.kind != ITEM_IDLE);
          s_data   = (item.kind == ITEM_IDLE) ? source.noise_beat() : item.data;
        end
      end
      beat_taken = offering && s_ready === 1'b1;
      if (offering && !beat_taken)
        held_cycles++;
      if (beat_taken)
        beat_accepted(s_data, core_edge + 1, $realtime + core_low);
    end
  end

  task automatic wait_driver();
    while (stream.items.size() > 0 || offering)
      @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------------
  bit         core_armed = 0;
  bit         file_check = 0;
  bit [511:0] file_a     [512];
  bit [71:0]  file_st    [512];
  string      file_a_name;
  string      file_st_name;
  int         file_a_count;
  int         file_st_count;
  int         file_a_next;
  int         file_st_next;

  function automatic string byte_place(int beat, int position);
    int word;
    int tile;
    int column;
    word   = position / 4;
    tile   = word % 8;
    column = 4 * (word / 8) + position % 4;
    return $sformatf("row %0d column %0d", 8 * tile + beat / 8, 8 * (beat % 8) + column);
  endfunction

  function automatic void report_a(string origin, a_slot_t slot, bit [511:0] expected, bit [511:0] seen);
    string text;
    int    shown;
    text  = $sformatf("%s: A beat of block %0d, word %0d:", origin, slot.block, slot.beat);
    shown = 0;
    for (int k = 0; k < 64 && shown < 4; k++)
      if (expected[8 * k +: 8] != seen[8 * k +: 8]) begin
        text = {text, $sformatf(" %s expected %h seen %h;", byte_place(slot.beat, k),
                                expected[8 * k +: 8], seen[8 * k +: 8])};
        shown++;
      end
    fail(text);
  endfunction

  function automatic void check_a_beat(a_slot_t slot, bit [511:0] seen);
    smx_tb_track keep [$];
    bit [511:0]  expected;
    bit [511:0]  first;
    bit          have_first;
    have_first = 1'b0;
    foreach (tracks[h]) begin
      if (tracks[h].a_queue.size() == 0)
        continue;
      expected = tracks[h].a_queue.pop_front();
      if (!have_first) begin
        first      = expected;
        have_first = 1'b1;
      end
      if (expected == seen)
        keep.push_back(tracks[h]);
    end
    if (!have_first)
      fail($sformatf("A beat of block %0d, word %0d, has no prediction", slot.block, slot.beat));
    else if (keep.size() == 0)
      report_a("model", slot, first, seen);
    else
      tracks = keep;

    if (file_check && file_a_next < file_a_count) begin
      if (file_a[file_a_next] != seen)
        report_a(file_a_name, slot, file_a[file_a_next], seen);
      file_a_next++;
    end
  endfunction

  function automatic string st_text(bit [71:0] word);
    return $sformatf("start %0d masked %0d row %0d a %h l %h", word[71], word[70], word[69:64], word[63:32], word[31:0]);
  endfunction

  function automatic void check_st_word(bit [71:0] seen);
    smx_tb_track keep [$];
    bit [71:0]   expected;
    bit [71:0]   first;
    int          first_block;
    bit          have_first;
    have_first = 1'b0;
    foreach (tracks[h]) begin
      if (tracks[h].st_queue.size() == 0)
        continue;
      expected = tracks[h].st_queue.pop_front();
      if (!have_first) begin
        first       = expected;
        first_block = tracks[h].st_block[0];
        have_first  = 1'b1;
      end
      void'(tracks[h].st_block.pop_front());
      if (expected == seen)
        keep.push_back(tracks[h]);
    end
    if (!have_first)
      fail($sformatf("statistics word with none expected: %s", st_text(seen)));
    else if (keep.size() == 0)
      fail($sformatf("statistics word of block %0d: expected %s, seen %s", first_block, st_text(first), st_text(seen)));
    else
      tracks = keep;

    if (file_check && file_st_next < file_st_count) begin
      if (file_st[file_st_next] != seen)
        fail($sformatf("%s word %0d: expected %s, seen %s", file_st_name, file_st_next,
                       st_text(file_st[file_st_next]), st_text(seen)));
      file_st_next++;
    end
  endfunction

  function automatic void drop_a_predictions();
    foreach (tracks[h])
      if (tracks[h].a_queue.size() > 0)
        void'(tracks[h].a_queue.pop_front());
    if (file_check && file_a_next < file_a_count)
      file_a_next++;
  endfunction

  // Blocks in flight are lost at a core reset. The core starts over with the
  // ring's committed mask, every row empty and a sequence start pending.
  bit [63:0] ring_committed;
  bit        status_clear;

  function automatic void core_reset_taken();
    smx_tb_track fresh;
    a_slots.delete();
    a_unscheduled.delete();
    tracks.delete();
    fresh = new(ring_committed, ev_rows.size());
    tracks.push_back(fresh);
    status_clear = 1'b0;
  endfunction

  function automatic void measure_latency();
    int block;
    block         = a_unscheduled[0];
    a_latency     = int'(core_edge - block_last_edge[block]);
    latency_known = 1'b1;
    $display("NOTE [%s] first A beat %0d core cycles after the last beat of its block was accepted", test_name, a_latency);
    if (a_latency < A_LATENCY + 2)
      fail($sformatf("A latency of %0d cycles leaves no cycle for the write and the read to follow acceptance",
                     a_latency));
    while (a_unscheduled.size() > 0)
      schedule_block(a_unscheduled.pop_front());
  endfunction

  // Outputs are judged at the falling edge, where they show what the last
  // rising edge (core_edge) gave them. While a core reset propagates (edges 1
  // to 3 after core_rst_n is sampled low) the A beats of a block in flight
  // may stop after any word, but every word that appears must be right.
  bit a_cut = 0;

  always @(negedge core_clk) begin : core_monitor
    a_slot_t slot;
    bit      expect_a;
    bit      cutting;

    if (!core_armed && core_low_edges >= 4)
      core_armed = 1'b1;

    if (core_armed) begin
      if (core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 3))
        if (s_ready !== 1'b0)
          fail($sformatf("s_ready is %b while the core is held in reset", s_ready));
      if ($isunknown({a_valid, st_valid, s_ready}))
        fail($sformatf("unknown control output: a_valid %b st_valid %b s_ready %b", a_valid, st_valid, s_ready));

      if (core_low_edges == 4)
        core_reset_taken();
      cutting = core_low_edges >= 1 && core_low_edges <= 3;
      if (core_low_edges == 1)
        a_cut = 1'b0;

      if (a_valid === 1'b1 && !latency_known && a_unscheduled.size() > 0)
        measure_latency();
      expect_a = a_slots.size() > 0 && a_slots[0].due == core_edge;
      if (expect_a)
        slot = a_slots.pop_front();
      if (a_valid === 1'b1) begin
        if (!expect_a || (cutting && a_cut))
          fail("A beat where none is due");
        else if ($isunknown(a_data))
          fail($sformatf("A beat of block %0d, word %0d, carries unknown bits", slot.block, slot.beat));
        else
          check_a_beat(slot, a_data);
      end else if (expect_a) begin
        if (cutting)
          a_cut = 1'b1;
        else
          fail($sformatf("A beat of block %0d, word %0d, missing at its fixed latency", slot.block, slot.beat));
        drop_a_predictions();
      end

      if (st_valid === 1'b1) begin
        if ($isunknown(st_data))
          fail("statistics word carries unknown bits");
        else
          check_st_word(st_data);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring agent
  // --------------------------------------------------------------------------
  typedef enum int {
    RING_ANY,
    RING_NONE,
    RING_FLIT,
    RING_REPLY,
    RING_STATUS
  } ring_expect_t;

  longint       ring_edge       = 0;
  int           ring_low_edges  = 0;
  int           ring_high_edges = 0;
  bit           ring_armed      = 0;
  bit           ring_rst_req    = 0;
  bit [32:0]    ring_tx [$];
  bit [31:0]    ring_rx [$];
  ring_expect_t ring_expect     = RING_ANY;
  bit [31:0]    ring_expect_flit;
  real          ring_expect_time;
  bit           ring_status_one;
  bit [15:0]    ring_rows [4];
  longint       ring_commit_edge = -10;
  int           commit_count     = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
  end

  function automatic bit [31:0] flit(int op, int hop, int register, bit [15:0] data);
    return {2'(op), 8'(hop), 6'(register), data};
  endfunction

  // A transfer cut by a ring reset may still complete. The request falls by
  // edge 4 of the reset and the core copies within a few core cycles of
  // seeing it, so six ring periods bound the copy.
  function automatic void ring_model_reset();
    for (int k = 0; k < 4; k++)
      ring_rows[k] = 16'hFFFF;
    ring_committed = '1;
    status_clear   = 1'b1;
    foreach (ev_t1[k])
      if (ev_t1[k] == NEVER) begin
        ev_optional[k] = 1'b1;
        ev_t1[k]       = $realtime + 6.0 * RING_PERIOD;
      end
  endfunction

  function automatic void ring_write_register(int register, bit [15:0] data, real taken_time, longint taken_edge);
    if (register < 4) begin
      ring_rows[register] = data;
    end else if (register == 4 && data[0]) begin
      ring_committed = {ring_rows[3], ring_rows[2], ring_rows[1], ring_rows[0]};
      ev_rows.push_back(ring_committed);
      ev_start.push_back(data[1]);
      ev_t0.push_back(taken_time);
      ev_t1.push_back(NEVER);
      ev_optional.push_back(1'b0);
      ring_commit_edge = taken_edge;
      status_clear     = 1'b0;
      commit_count++;
    end
  endfunction

  function automatic bit [15:0] ring_read_register(int register);
    if (register < 4)
      return ring_rows[register];
    return 16'h0000;
  endfunction

  // Prediction for the flit that the node samples at the coming rising edge.
  function automatic void ring_plan(bit [32:0] slot);
    bit [31:0] in_flit;
    int        op;
    int        hop;
    int        register;
    int        low;
    int        high;

    low              = (ring_rst_n === 1'b0) ? ring_low_edges + 1 : 0;
    high             = (ring_rst_n === 1'b0) ? 0 : ring_high_edges + 1;
    ring_expect_time = $realtime + RING_PERIOD / 2.0;
    ring_status_one  = 1'b0;
    in_flit          = slot[31:0];
    op               = in_flit[31:30];
    hop              = in_flit[29:22];
    register         = in_flit[21:16];

    if (low > 0)
      ring_expect = (low >= 4 || !slot[32]) ? RING_NONE : RING_ANY;
    else if (high <= 3 || !slot[32])
      ring_expect = RING_NONE;
    else if (op >= 2) begin
      ring_expect      = RING_FLIT;
      ring_expect_flit = in_flit;
    end else if (hop != 0) begin
      ring_expect      = RING_FLIT;
      ring_expect_flit = flit(op, hop - 1, register, in_flit[15:0]);
    end else if (op == 0) begin
      ring_expect = RING_NONE;
      ring_write_register(register, in_flit[15:0], ring_expect_time, ring_edge + 1);
    end else begin
      ring_expect      = (register == 5) ? RING_STATUS : RING_REPLY;
      ring_expect_flit = flit(2, 0, register, ring_read_register(register));
      ring_status_one  = (ring_edge + 1 == ring_commit_edge + 1);
    end
  endfunction

  function automatic void ring_check();
    case (ring_expect)
      RING_ANY: ;
      RING_NONE: begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring flit %h sent where none is due (ring_out_valid %b)", ring_out_data, ring_out_valid));
      end
      default: begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring flit %h missing (ring_out_valid %b)", ring_expect_flit, ring_out_valid));
          if (ring_expect != RING_FLIT)
            ring_rx.push_back(32'h0000_0000);
        end else if (ring_expect == RING_STATUS) begin
          if (ring_out_data[31:1] !== ring_expect_flit[31:1])
            fail($sformatf("STATUS reply %h, expected %h with bit 0 free", ring_out_data, ring_expect_flit));
          else if (ring_status_one && ring_out_data[0] !== 1'b1)
            fail("STATUS reads 0 in the ring cycle after a commit");
          else if (status_clear && ring_out_data[0] !== 1'b0)
            fail("STATUS reads 1 again with no commit since it read 0");
          else if (ring_out_data[0] === 1'b0) begin
            status_clear = 1'b1;
            bound_events(ring_expect_time);
          end
          ring_rx.push_back(ring_out_data);
        end else begin
          if (ring_out_data !== ring_expect_flit)
            fail($sformatf("ring flit %h, expected %h", ring_out_data, ring_expect_flit));
          if (ring_expect == RING_REPLY)
            ring_rx.push_back(ring_out_data);
        end
      end
    endcase
  endfunction

  always @(negedge ring_clk) begin : ring_agent
    bit [32:0] slot;
    if (ring_armed) begin
      if ($isunknown(ring_out_valid) && ring_low_edges == 0 && ring_high_edges > 3)
        fail("ring_out_valid unknown");
      ring_check();
    end else if (ring_low_edges >= 4) begin
      ring_armed = 1'b1;
    end

    if (ring_rst_n !== ring_rst_req) begin
      ring_rst_n = ring_rst_req;
      if (!ring_rst_req)
        ring_model_reset();
    end

    slot          = (ring_tx.size() > 0) ? ring_tx.pop_front() : 33'd0;
    ring_in_valid = slot[32];
    ring_in_data  = slot[32] ? slot[31:0] : 32'(source.next());
    ring_plan(slot);
  end

  // --------------------------------------------------------------------------
  // Ring access tasks
  // --------------------------------------------------------------------------
  task automatic ring_send(bit [31:0] data);
    ring_tx.push_back({1'b1, data});
  endtask

  task automatic ring_wait_empty();
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic ring_write(int register, bit [15:0] data);
    ring_send(flit(0, 0, register, data));
  endtask

  task automatic ring_read(input int register, output bit [15:0] data);
    ring_rx.delete();
    ring_send(flit(1, 0, register, 16'h0000));
    while (ring_rx.size() == 0)
      @(negedge ring_clk);
    data = ring_rx.pop_front();
  endtask

  task automatic commit_rows(bit [63:0] rows, bit start);
    for (int k = 0; k < 4; k++)
      ring_write(k, rows[16 * k +: 16]);
    ring_write(4, {14'd0, start, 1'b1});
  endtask

  task automatic wait_config();
    bit [15:0] status;
    int        polls;
    polls = 0;
    do begin
      ring_read(5, status);
      polls++;
    end while (status[0] && polls < STATUS_POLLS);
    if (status[0])
      fail($sformatf("STATUS still reads 1 after %0d polls", polls));
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    @(negedge core_clk);
    while (s_ready !== 1'b1 && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (s_ready !== 1'b1)
      fail("s_ready never rose after reset");
  endtask

  // Holds the ring in reset, then releases it with a write in the first ring
  // cycle (dropped) and a read at the first edge at which the node takes
  // flits again (edge 4).
  task automatic ring_reset_pulse();
    ring_wait_empty();
    ring_rst_req = 1'b0;
    while (ring_low_edges < 6)
      @(negedge ring_clk);
    ring_rx.delete();
    ring_tx.push_back({1'b1, flit(0, 0, 1, 16'h1234)});
    ring_tx.push_back(33'd0);
    ring_tx.push_back(33'd0);
    ring_tx.push_back({1'b1, flit(1, 0, 1, 16'h0000)});
    ring_rst_req = 1'b1;
    while (ring_rx.size() == 0)
      @(negedge ring_clk);
    ring_rx.delete();
    ring_send(flit(1, 0, 0, 16'h0000));
    ring_send(flit(1, 0, 2, 16'h0000));
    ring_send(flit(1, 0, 3, 16'h0000));
    ring_send(flit(1, 0, 4, 16'h0000));
    ring_send(flit(1, 0, 5, 16'h0000));
    while (ring_rx.size() < 5)
      @(negedge ring_clk);
    ring_rx.delete();
  endtask

  // --------------------------------------------------------------------------
  // Common sequences
  // --------------------------------------------------------------------------
  task automatic release_resets();
    while (ring_low_edges < 6)
      @(negedge ring_clk);
    ring_rst_req = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (ring_high_edges < 4)
      @(negedge ring_clk);
  endtask

  task automatic setup(bit [63:0] rows);
    release_resets();
    commit_rows(rows, 1'b1);
    wait_config();
    wait_ready();
  endtask

  task automatic wait_block(int block, int beat);
    while (block_count < block || (block_count == block && in_count < beat))
      @(negedge core_clk);
  endtask

  function automatic bit outstanding();
    if (a_slots.size() > 0 || a_unscheduled.size() > 0)
      return 1'b1;
    foreach (tracks[h])
      if (tracks[h].a_queue.size() == 0 && tracks[h].st_queue.size() == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    smx_tb_track keep [$];
    int          cycles;
    wait_driver();
    cycles = 0;
    while (outstanding() && cycles < DRAIN_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (QUIET_CYCLES)
      @(negedge core_clk);
    foreach (tracks[h])
      if (tracks[h].a_queue.size() == 0 && tracks[h].st_queue.size() == 0)
        keep.push_back(tracks[h]);
    if (a_slots.size() > 0 || a_unscheduled.size() > 0)
      fail($sformatf("%0d A beats never arrived", a_slots.size() + BEATS * a_unscheduled.size()));
    else if (keep.size() == 0)
      fail($sformatf("statistics words missing at the end: %0d still expected", tracks[0].st_queue.size()));
    else
      tracks = keep;
  endtask

  function automatic string start_list();
    string text;
    text = "";
    foreach (tracks[0].tags[k])
      if (tracks[0].tags[k][64])
        text = {text, $sformatf(" %0d", k)};
    return text;
  endfunction

  function automatic int consecutive_starts(int first, int last);
    int count;
    count = 0;
    for (int k = first; k < last && k + 1 < tracks[0].tags.size(); k++)
      if (tracks[0].tags[k][64] && tracks[0].tags[k + 1][64])
        count++;
    return count;
  endfunction

  function automatic void report_commits(int first);
    int  used;
    int  during;
    real offset;
    for (int e = first; e < ev_rows.size(); e++) begin
      if (!tracks[0].applied.exists(e))
        continue;
      used = tracks[0].applied[e];
      if (used < 0) begin
        $display("NOTE [%s] commit %0d was lost with the ring reset", test_name, e);
        continue;
      end
      during = 0;
      foreach (block_first_time[k])
        if (block_first_time[k] <= ev_t0[e])
          during = k;
      offset = (ev_t0[e] - block_first_time[during]) / core_period;
      $display("NOTE [%s] commit %0d taken %0.1f cycles after the first beat of block %0d, first used by block %0d",
               test_name, e, offset, during, used);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model check against the reference vectors
  // --------------------------------------------------------------------------
  bit [71:0]   lane_vectors    [4096];
  bit [95:0]   rescale_vectors [1024];
  bit [111:0]  sum_vectors     [1024];
  bit [2047:0] file_in         [512];
  bit [71:0]   file_cfg        [8];
  bit [31:0]   file_count      [1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_ok(string path);
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_model();
    int        wrong;
    bit [7:0]  p;
    bit [31:0] value;

    if (build_tables() != 0)
      fail("exp2 table: a value lies too close to a rounding tie, or a table end is wrong");

    foreach (lane_vectors[k])
      lane_vectors[k] = '1;
    foreach (rescale_vectors[k])
      rescale_vectors[k] = '1;
    foreach (sum_vectors[k])
      sum_vectors[k] = '1;
    if (load_ok("tests/cases/lane_vectors.hex"))
      $readmemh("tests/cases/lane_vectors.hex", lane_vectors);
    if (load_ok("tests/cases/rescale_vectors.hex"))
      $readmemh("tests/cases/rescale_vectors.hex", rescale_vectors);
    if (load_ok("tests/cases/sum_vectors.hex"))
      $readmemh("tests/cases/sum_vectors.hex", sum_vectors);

    wrong = 0;
    foreach (lane_vectors[k]) begin
      p = lane_value(lane_vectors[k][71:40], lane_vectors[k][39:8]);
      if (p != lane_vectors[k][7:0]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("model lane vector %0d: x %h m' %h gives %h, file %h", k,
                         lane_vectors[k][71:40], lane_vectors[k][39:8], p, lane_vectors[k][7:0]));
      end
    end
    foreach (rescale_vectors[k]) begin
      value = rescale_value(rescale_vectors[k][95:64], rescale_vectors[k][63:32]);
      if (value != rescale_vectors[k][31:0]) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("model rescale vector %0d: m %h m' %h gives %h, file %h", k,
                         rescale_vectors[k][95:64], rescale_vectors[k][63:32], value, rescale_vectors[k][31:0]));
      end
    end
    foreach (sum_vectors[k]) begin
      value = running_sum(sum_vectors[k][111:80], sum_vectors[k][79:48], sum_vectors[k][47:32]);
      if (value != sum_vectors[k][31:0]) begin
        wrong++;
        if (wrong <= 9)
          fail($sformatf("model sum vector %0d: l %h a %h S %h gives %h, file %h", k, sum_vectors[k][111:80],
                         sum_vectors[k][79:48], sum_vectors[k][47:32], value, sum_vectors[k][31:0]));
      end
    end
    if (wrong > 0)
      fail($sformatf("scoreboard model disagrees with %0d reference vectors", wrong));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic test_workload();
    localparam int COUNT  = 20;
    localparam int STEADY = 4;
    longint span;
    int     figure;
    setup('1);
    for (int n = 0; n < COUNT; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
    wait_driver();
    span   = block_first_edge[COUNT - 1] - block_first_edge[STEADY];
    figure = int'((span + COUNT - STEADY - 2) / (COUNT - 1 - STEADY));
    $display("FIGURE block_cycles %0d", figure);
    if (figure > READ_CYCLES)
      fail($sformatf("%0d cycles per block in steady state, limit %0d", figure, READ_CYCLES));
  endtask

  task automatic test_idle();
    setup('1);
    repeat (1500) begin
      @(negedge core_clk);
      if (s_ready !== 1'b1)
        fail($sformatf("s_ready is %b while idle", s_ready));
    end
  endtask

  task automatic test_decode();
    setup(smx_tb_source::slice_rows(5));
    for (int n = 0; n < 16; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
  endtask

  task automatic test_masked();
    bit [63:0] rows;
    int        masked_rows [12][$];
    rows           = '1;
    rows[3]        = 1'b0;
    rows[17]       = 1'b0;
    rows[42]       = 1'b0;
    masked_rows[0] = '{0, 1, 2, 3, 4, 5, 6, 7, 50};
    masked_rows[1] = '{0, 1, 2, 3, 20, 21, 22, 23, 24, 25, 26, 27};
    masked_rows[2] = '{8, 9, 10, 11, 12, 13, 14, 15};
    masked_rows[3] = '{50, 51, 63};
    masked_rows[5] = '{16, 17, 18, 19, 50};
    masked_rows[7] = '{0, 1, 2, 3, 4, 5, 6, 7, 42};
    masked_rows[8] = '{4, 5, 6, 7, 60, 61};
    setup(rows);
    for (int n = 0; n < 12; n++) begin
      source.drift_rows(-1.0, 2.0);
      source.masked_block(masked_rows[n], n == 4);
      stream.add_block(source);
    end
    wait_block(6, 10);
    commit_rows(rows, 1'b1);
    wait_config();
  endtask

  // Sequence starts land on back-to-back blocks while rows 0 to 3 step
  // through maxima 0, 1, 1, 2, 2, ... Then a start leaves rows invalid and a
  // later commit without a start makes them valid again.
  task automatic test_sequence();
    real       steps [8] = '{0.0, 1.0, 1.0, 2.0, 2.0, 3.5, 3.5, 5.0};
    bit [63:0] narrow;
    bit [15:0] status;
    int        first;
    setup('1);
    first = block_count;
    foreach (steps[n]) begin
      source.drift_rows(0.0, 1.5);
      source.level_block(steps[n]);
      stream.add_block(source);
    end
    for (int n = 0; n < 6; n++) begin
      wait_block(first + n, 8);
      ring_write(4, 16'h0003);
      ring_read(5, status);
    end
    wait_driver();
    wait_config();

    narrow        = '1;
    narrow[31:16] = '0;
    narrow[45]    = 1'b0;
    commit_rows(narrow, 1'b1);
    wait_config();
    for (int n = 0; n < 2; n++) begin
      source.drift_rows(-1.0, 1.0);
      source.random_block(0.05);
      stream.add_block(source);
    end
    wait_driver();
    commit_rows('1, 1'b0);
    wait_config();
    for (int n = 0; n < 3; n++) begin
      source.drift_rows(-1.0, 1.0);
      source.random_block(0.05);
      stream.add_block(source);
    end
    drain();
    report_commits(1);
    $display("NOTE [%s] blocks starting a sequence:%s", test_name, start_list());
    if (consecutive_starts(first, first + 7) == 0)
      fail("no two back-to-back blocks started a sequence, so the case was not reached");
  endtask

  // No commit: the first blocks run on the mask that the core fetches from
  // the ring after reset (every row valid). The core leaves reset first and
  // offers its first beat at once, and the ring stays in reset a while
  // longer, so s_ready holds the stream off until the mask arrives.
  task automatic test_gaps();
    while (ring_low_edges < 6)
      @(negedge ring_clk);
    stream.add(ITEM_RESET_HIGH, '0);
    for (int n = 0; n < 12; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      if (n % 3 == 1)
        stream.add_block(source, 0.3, source.pick(64), 40 + source.pick(110));
      else
        stream.add_block(source, 0.3);
      if (n % 4 == 3)
        stream.add_idle(source.pick(80));
    end
    repeat (5)
      @(negedge ring_clk);
    ring_rst_req = 1'b1;
    wait_driver();
    if (held_cycles == 0)
      fail("no beat was held off by s_ready, so the case was not reached");
  endtask

  task automatic test_core_reset();
    bit [63:0] rows;
    setup('1);
    for (int n = 0; n < 2; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
    source.random_block(0.04);
    stream.add_core_reset(source, 20);
    for (int n = 0; n < 3; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
    wait_driver();

    // second reset after an even number of commits, with slice 6 idle
    rows    = ~smx_tb_source::slice_rows(6);
    rows[2] = 1'b0;
    commit_rows(rows, 1'b0);
    wait_config();
    for (int n = 0; n < 2; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
    source.random_block(0.04);
    stream.add_core_reset(source, 41);
    for (int n = 0; n < 3; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
    wait_driver();

    // third reset with a commit sent while the core is held, so that the
    // transfer completes from the held copy after the release
    rows    = source.slice_mix_rows();
    rows[1] = 1'b1;
    for (int k = 0; k < 4; k++)
      ring_write(k, rows[16 * k +: 16]);
    ring_wait_empty();
    @(negedge core_clk);
    stream.add(ITEM_RESET_LOW, '0);
    repeat (60)
      stream.add(ITEM_FORCE, source.noise_beat());
    stream.add(ITEM_RESET_HIGH, '0);
    for (int n = 0; n < 3; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
    while (core_low_edges < 4)
      @(negedge core_clk);
    ring_write(4, 16'h0001);
    wait_config();
  endtask

  task automatic test_ring_reset();
    setup('1);
    for (int n = 0; n < 24; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end
    wait_block(2, 10);
    ring_reset_pulse();
    commit_rows(source.slice_mix_rows(), 1'b0);
    wait_config();
    wait_block(7, 30);
    ring_reset_pulse();
    commit_rows(source.slice_mix_rows(), 1'b1);
    wait_config();

    // a reset that cuts a transfer, which may or may not complete
    wait_block(12, 50);
    commit_rows(source.random_rows(), 1'b0);
    ring_reset_pulse();
    commit_rows(source.random_rows(), 1'b1);
    wait_config();
    drain();
    report_commits(1);
  endtask

  task automatic test_commits();
    int        offsets [8] = '{0, 9, 18, 27, 36, 45, 54, 63};
    bit [63:0] rows;
    bit [15:0] data;
    setup('1);
    for (int n = 0; n < 22; n++) begin
      source.drift_rows(-1.5, 2.5);
      source.random_block(0.04);
      stream.add_block(source);
    end

    // one commit at each of eight positions in a block
    foreach (offsets[k]) begin
      rows = source.slice_mix_rows();
      wait_block(2 * k + 1, offsets[k]);
      ring_write(k % 4, rows[16 * (k % 4) +: 16]);
      ring_write(4, {14'd0, k % 3 == 0, 1'b1});
      wait_config();
    end

    // a second commit while the first is still crossing
    wait_block(17, 4);
    ring_write(2, 16'h00FF);
    ring_write(4, 16'h0003);
    ring_write(2, 16'hF0F0);
    ring_write(4, 16'h0001);
    wait_config();

    // flits that only pass through the node
    ring_send(flit(2, 0, 5, 16'hBEEF));
    ring_send(flit(3, 0, 4, 16'h0003));
    ring_send(flit(3, 77, 0, 16'h0000));
    ring_send(flit(2, 200, 1, 16'h5555));
    ring_send(flit(1, 3, 0, 16'h0000));
    ring_send(flit(0, 1, 0, 16'h0F0F));
    ring_send(flit(0, 255, 4, 16'h0003));
    ring_read(0, data);
    ring_read(4, data);
    ring_write(9, 16'hFFFF);
    ring_read(9, data);
    ring_read(63, data);
    ring_read(6, data);
    ring_read(5, data);
    if (data[0] !== 1'b0)
      fail("STATUS reads 1 after flits that must not commit");
    drain();
    report_commits(1);
  endtask

  // Three sequences of four blocks
  task automatic test_zeros();
    localparam int COUNT  = 12;
    localparam int LENGTH = 4;
    bit [3:0]  seen [ROWS][64];
    bit [31:0] running [ROWS];
    bit [31:0] top;
    bit [31:0] block_max;
    int        top_kind [4];
    int        carried;
    int        negative_to_zero;
    int        zero_to_positive;
    int        complete;
    int        kind;

    foreach (seen[r, k])
      seen[r][k] = '0;
    top_kind         = '{0, 0, 0, 0};
    carried          = 0;
    negative_to_zero = 0;
    zero_to_positive = 0;
    setup('1);

    for (int n = 0; n < COUNT; n++) begin
      if (n > 0 && n % LENGTH == 0) begin
        wait_driver();
        commit_rows('1, 1'b1);
        wait_config();
      end
      source.zero_block(n);
      stream.add_block(source);

      // stimulus coverage
      for (int r = 0; r < ROWS; r++) begin
        top       = FP32_NEG_INF;
        block_max = FP32_NEG_INF;
        for (int k = 0; k < 64; k++) begin
          kind = smx_tb_source::zero_kind(source.block[r][k]);
          if (kind >= 0)
            seen[r][k][kind] = 1'b1;
          top       = fp32_max(top, source.block[r][k]);
          block_max = fp32_max(block_max, fp32_canon(source.block[r][k]));
        end
        kind = smx_tb_source::zero_kind(top);
        if (kind >= 0)
          top_kind[kind]++;
        if (n % LENGTH == 0) begin
          running[r] = block_max;
          continue;
        end
        if (running[r] == 32'h0000_0000)
          carried++;
        if (running[r][31] && block_max == 32'h0000_0000)
          negative_to_zero++;
        if (running[r] == 32'h0000_0000 && !block_max[31] && block_max != 32'h0000_0000)
          zero_to_positive++;
        running[r] = fp32_max(running[r], block_max);
      end
    end
    drain();

    complete = 0;
    foreach (seen[r, k])
      complete += (seen[r][k] == 4'hF);
    $display("NOTE [%s] %0d of %0d score positions saw -0, +0 and subnormals of both signs", test_name,
             complete, ROWS * 64);
    $display("NOTE [%s] rows topped by -0 %0d, +0 %0d, a positive subnormal %0d, a negative subnormal %0d",
             test_name, top_kind[0], top_kind[1], top_kind[2], top_kind[3]);
    $display("NOTE [%s] rows entering a block with m = 0 %0d, m < 0 to m' = 0 %0d, m = 0 to m' > 0 %0d",
             test_name, carried, negative_to_zero, zero_to_positive);
    if (complete != ROWS * 64)
      fail("some score positions missed a zero kind, so the case was not reached");
    if (top_kind[0] == 0 || top_kind[1] == 0 || top_kind[2] == 0 || top_kind[3] == 0 || carried == 0
        || negative_to_zero == 0 || zero_to_positive == 0)
      fail("a row maximum case of the zeros run was not reached");
  endtask

  localparam int ROUNDING_BLOCKS = 2;

  task automatic test_edge();
    bit [63:0] rows;
    bit [63:0] previous;

    foreach (file_in[k])
      file_in[k] = '1;
    foreach (file_a[k])
      file_a[k] = '1;
    foreach (file_st[k])
      file_st[k] = '1;
    file_count[0] = '1;
    if (load_ok("tests/cases/block_in.hex"))
      $readmemh("tests/cases/block_in.hex", file_in);
    if (load_ok("tests/cases/block_cfg.hex"))
      $readmemh("tests/cases/block_cfg.hex", file_cfg);
    if (load_ok("tests/cases/block_a.hex"))
      $readmemh("tests/cases/block_a.hex", file_a);
    if (load_ok("tests/cases/block_st.hex"))
      $readmemh("tests/cases/block_st.hex", file_st);
    if (load_ok("tests/cases/block_st_count.hex"))
      $readmemh("tests/cases/block_st_count.hex", file_count);
    file_st_count = int'(file_count[0]);
    if (file_st_count > 512 || file_in[511] == '1 || file_a[511] == '1) begin
      fail("reference block files are incomplete");
      file_st_count = 0;
    end
    file_check   = 1'b1;
    file_a_name  = "block_a.hex";
    file_st_name = "block_st.hex";
    file_a_count = 512;
    file_a_next  = 0;
    file_st_next = 0;

    // reference blocks under their own tags
    setup(file_cfg[0][63:0]);
    previous = file_cfg[0][63:0];
    for (int n = 0; n < 8; n++) begin
      rows = file_cfg[n][63:0];
      if (n > 0 && (rows != previous || file_cfg[n][64])) begin
        wait_driver();
        commit_rows(rows, file_cfg[n][64]);
        wait_config();
      end
      previous = rows;
      for (int b = 0; b < BEATS; b++)
        stream.add(ITEM_BEAT, file_in[64 * n + b]);
    end
    wait_driver();

    // read responses and pass flits are never taken
    ring_send(flit(2, 0, 5, 16'h0001));
    ring_send(flit(2, 0, 0, 16'h0000));
    ring_send(flit(3, 0, 4, 16'h0003));
    ring_send(flit(3, 1, 4, 16'h0003));

    // crafted edge values in new sequences
    commit_rows('1, 1'b1);
    wait_config();
    source.lane_edge_block();
    stream.add_block(source);
    source.rescale_edge_block();
    stream.add_block(source);
    wait_driver();
    commit_rows('1, 1'b1);
    wait_config();
    source.start_masked_block();
    stream.add_block(source);
    source.drift_rows(0.0, 1.0);
    source.nan_rows_block();
    stream.add_block(source);
    wait_driver();
    commit_rows('1, 1'b1);
    wait_config();
    source.offset_edge_block();
    stream.add_block(source);
    drain();
    report_file_blocks("reference");

    // log2e rounding blocks, one sequence
    foreach (file_in[k])
      file_in[k] = '1;
    foreach (file_cfg[k])
      file_cfg[k] = '1;
    foreach (file_a[k])
      file_a[k] = '1;
    foreach (file_st[k])
      file_st[k] = '1;
    if (load_ok("tests/cases/rounding_in.hex"))
      $readmemh("tests/cases/rounding_in.hex", file_in);
    if (load_ok("tests/cases/rounding_cfg.hex"))
      $readmemh("tests/cases/rounding_cfg.hex", file_cfg);
    if (load_ok("tests/cases/rounding_a.hex"))
      $readmemh("tests/cases/rounding_a.hex", file_a);
    if (load_ok("tests/cases/rounding_st.hex"))
      $readmemh("tests/cases/rounding_st.hex", file_st);
    file_a_name   = "rounding_a.hex";
    file_st_name  = "rounding_st.hex";
    file_a_count  = ROUNDING_BLOCKS * BEATS;
    file_st_count = ROUNDING_BLOCKS * ROWS;
    file_a_next   = 0;
    file_st_next  = 0;
    if (file_in[file_a_count - 1] == '1 || file_in[file_a_count] != '1 || file_cfg[ROUNDING_BLOCKS - 1] == '1
        || file_a[file_a_count - 1] == '1 || file_st[file_st_count - 1] == '1 || file_st[file_st_count] != '1) begin
      fail("rounding block files do not hold exactly two blocks");
      file_a_count  = 0;
      file_st_count = 0;
    end

    for (int n = 0; n < ROUNDING_BLOCKS; n++) begin
      rows = file_cfg[n][63:0];
      if (n == 0 || rows != previous || file_cfg[n][64]) begin
        wait_driver();
        commit_rows(rows, file_cfg[n][64]);
        wait_config();
      end
      previous = rows;
      for (int b = 0; b < BEATS; b++)
        stream.add(ITEM_BEAT, file_in[64 * n + b]);
    end
    drain();
    report_file_blocks("rounding");
  endtask

  function automatic void report_file_blocks(string name);
    if (file_a_next != file_a_count || file_st_next != file_st_count)
      fail($sformatf("%s blocks: %0d of %0d A beats and %0d of %0d statistics words compared", name,
                     file_a_next, file_a_count, file_st_next, file_st_count));
    else
      $display("NOTE [%s] %s blocks matched: %0d A beats, %0d statistics words", test_name, name,
               file_a_count, file_st_count);
  endfunction

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin : main
    int seed;

    errors        = 0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    s_valid       = 1'b0;
    s_data        = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    in_count      = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    source = new(test_name, seed);
    stream = new();
    ring_model_reset();
    core_reset_taken();

    check_model();

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "decode":     test_decode();
      "masked":     test_masked();
      "sequence":   test_sequence();
      "gaps":       test_gaps();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "commits":    test_commits();
      "edge":       test_edge();
      "zeros":      test_zeros();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("NOTE [%s] %0d blocks, A latency %0d cycles, %0d cycles of a beat held off, %0d commits, %0d open histories, %0.1f ns",
             test_name, block_count, a_latency, held_cycles, commit_count, tracks.size(), $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "smx_tb failed");
    end
  end

endmodule
