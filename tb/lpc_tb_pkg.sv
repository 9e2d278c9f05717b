// Testbench of lpc: site sources, register master, port monitors and the runs
`timescale 1ns / 1ps
package lpc_tb_pkg;
  import lpc_reference_pkg::*;
  import lpc_tb_ports_pkg::*;

  localparam int SWEEP_CYCLES = 1024;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REGISTER_RESET_CYCLES = 2;
  localparam int DUMP_BOUND = 1200;
  localparam int PAIR_BOUND = 160;
  localparam int MAX_ERRORS = 10;
  localparam int AXIL_TIMEOUT = 64;
  localparam int WORKLOAD_BEATS = 8192;
  localparam int WORKLOAD_DUMP_BEATS = 4096;
  localparam int HOLD_BUDGET = 64;

  // Each design description sets LPC_REVISION among its bench defines, to the revision that its RTL
  // reports in ID, and a compile without it stops here. From revision 1 on a dump beat must wait
  // while TREADY is low.
  localparam int REVISION = `LPC_REVISION;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CLEAR = 8'h08;
  localparam logic [7:0] ADDR_LOCAL_DROPS = 8'h0c;
  localparam logic [7:0] ADDR_REMOTE_DROPS = 8'h10;
  localparam logic [7:0] ADDR_MISMATCHES = 8'h14;
  localparam logic [7:0] ADDR_DUMPS = 8'h18;
  localparam logic [7:0] ADDR_CODE = 8'h80;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_SWEEPING = 0;
  localparam int STATUS_SYNCED = 1;
  localparam int STATUS_ACCUMULATING = 2;
  localparam int STATUS_DUMPING = 3;
  localparam int STATUS_CLUTTER_VALID = 4;
  localparam int STATUS_OVERFLOW = 8;

  typedef struct {
    beat_t  beat;
    longint not_before;
    int     phase;
  } source_beat_t;

  // How the dump receiver treats one dump: holds of a given length at given beats, then random
  // bursts within a budget of held cycles. A hold at beat 0 keeps TREADY low until TVALID rises.
  class receiver_plan;
    int hold_beats[$];
    int hold_cycles[$];
    int random_budget = 0;
    int random_percent = 0;
    int early_ready_percent = 100;

    function void hold(int beat, int cycles);
      hold_beats.push_back(beat);
      hold_cycles.push_back(cycles);
    endfunction
  endclass

  class lpc_bench;
    lpc_inputs_t           drive;
    lpc_inputs_t           applied;
    lpc_outputs_t          outputs;
    event                  sampled;
    real                   skew_ns;
    string                 test_name;
    longint                cycle = 0;
    longint                watchdog_cycles = 0;
    int                    errors = 0;
    lpc_reference          model;
    bit                    ready_honoured;

    // sources
    source_beat_t source_queue[2][$];
    beat_t        source_beat[2];
    bit           source_valid[2];
    bit           source_taken[2];
    int           gap_percent = 0;
    bit           hold_starts = 0;
    longint       handshakes[2];
    longint       pace_time = 0;
    int           sample_style = 0;

    // core reset and dump tracking
    int           core_reset_cycles = 0;
    longint       since_core_reset = 0;
    int           resets_with_beat_presented = 0;
    dump_record   aborting;
    int           dumps_checked = 0;
    longint       worst_dump_cycles = 0;
    int           dump_end_indices[$];
    longint       dump_done_edges[$];
    longint       core_reset_first_edge = 0;
    bit           ready_seen[2];
    longint       last_handshake_edge[2];
    int           drop_latency = -1;
    int           clears_meeting_drops = 0;
    int           mismatches_seen = 0;
    int           mismatch_phases[2];
    bit           workload_vectors = 0;
    logic [35:0]  workload_local[WORKLOAD_BEATS];
    logic [35:0]  workload_remote[WORKLOAD_BEATS];
    logic [15:0]  workload_codes[CODES];
    logic [255:0] workload_dumps[WORKLOAD_DUMP_BEATS];

    // register interface
    bit           axil_edge_next = 0;
    bit           axil_in_reset = 0;
    bit           axil_aw_taken = 0;
    bit           axil_w_taken = 0;
    bit           axil_b_taken = 0;
    bit           axil_ar_taken = 0;
    bit           axil_r_taken = 0;
    logic [1:0]   axil_bresp_seen = '0;
    logic [31:0]  axil_rdata_seen = '0;
    logic [1:0]   axil_rresp_seen = '0;
    int           register_reset_cycles = 0;
    int           aw_count = 0;
    int           w_count = 0;
    int           b_count = 0;
    int           ar_count = 0;
    int           r_count = 0;
    bit           b_waiting = 0;
    bit           r_waiting = 0;
    logic [1:0]   b_held = '0;
    logic [33:0]  r_held = '0;
    bit           aw_waiting = 0;
    bit           w_waiting = 0;
    bit           ar_waiting = 0;
    bit           aw_pending = 0;
    bit           w_pending = 0;
    bit           read_pending = 0;
    int           b_countdown = 0;
    int           r_countdown = 0;
    bit           b_seen = 0;
    bit           b_seen_at_reset = 0;
    longint       last_b_edge = 0;
    longint       last_ar_edge = 0;

    // input and output stream stability
    beat_t        held_beat[2];
    bit           held_valid[2];
    logic [256:0] dump_held = '0;
    bit           dump_waiting = 0;

    // dump receiver, A1
    bit           receiver_on = 0;
    bit           idle_ready = 1;
    receiver_plan plans[$];
    receiver_plan plan;
    dump_record   planned;
    int           hold_left = 0;
    int           random_left = 0;
    longint       longest_hold = 0;
    int           held_dumps = 0;

    function new(real period_ns, string test_name);
      drive = idle_inputs();
      applied = idle_inputs();
      outputs = '0;
      this.skew_ns = period_ns / 5.0;
      this.test_name = test_name;
      ready_honoured = REVISION >= 1;
      model = new(ready_honoured);
      plan = null;
      planned = null;
      watchdog_cycles = 400000;
      aborting = null;
      for (int site = 0; site < 2; site++) begin
        source_beat[site] = '0;
        source_valid[site] = 0;
        source_taken[site] = 0;
        handshakes[site] = 0;
        held_beat[site] = '0;
        held_valid[site] = 0;
        mismatch_phases[site] = 0;
        ready_seen[site] = 0;
        last_handshake_edge[site] = 0;
      end
      foreach (workload_local[i]) begin
        workload_local[i] = '0;
        workload_remote[i] = '0;
      end
      foreach (workload_codes[i]) workload_codes[i] = '0;
      foreach (workload_dumps[i]) workload_dumps[i] = '0;
    endfunction

    // reporting

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL (%0d errors, stopped)", errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    function void finish_run();
      if (dumps_checked > 0) $display("FIGURE dump_cycles %0d", worst_dump_cycles);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    // Tasks wake at the falling edge, after the monitors, and set the inputs of the next cycle.
    task next_cycle(int count = 1);
      repeat (count) @(sampled);
    endtask

    // The ports are sampled at the falling edge, where the outputs have settled from the last rising
    // edge and the inputs from the skew after it. A handshake at the next rising edge is decided
    // from this one sample.
    function void on_negedge(lpc_inputs_t applied_now, lpc_outputs_t outputs_now);
      cycle++;
      if (cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog, run %s did not end in %0d cycles", cycle, test_name, watchdog_cycles);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
      applied = applied_now;
      outputs = outputs_now;
      monitor_streams();
      monitor_dump();
      if (applied.axil_clk_en) monitor_axil();
      axil_edge_next = applied.axil_clk_en;
      drive_sources();
      if (receiver_on) drive.m_dump_tready = receiver_ready();
      -> sampled;
    endfunction

    // The register-clock phase alternates, and a source chooses its next beat knowing the phase of
    // the cycle in which that beat will first be offered.
    function void drive_sources();
      drive.axil_clk_en = !applied.axil_clk_en;
      for (int site = 0; site < 2; site++) begin
        if (source_valid[site] && source_taken[site]) source_valid[site] = 0;
        if (!source_valid[site] && source_queue[site].size() > 0 && source_may_present(site)) begin
          source_beat[site] = source_queue[site][0].beat;
          source_valid[site] = 1;
          void'(source_queue[site].pop_front());
        end
      end
      drive.s_loc_tvalid = source_valid[LOCAL];
      drive.s_loc_tdata = source_beat[LOCAL].data;
      drive.s_loc_tuser = source_beat[LOCAL].user;
      drive.s_rem_tvalid = source_valid[REMOTE];
      drive.s_rem_tdata = source_beat[REMOTE].data;
      drive.s_rem_tuser = source_beat[REMOTE].user;
    endfunction

    // site sources

    function bit site_ready(int site);
      return site == LOCAL ? outputs.s_loc_tready : outputs.s_rem_tready;
    endfunction

    function string site_name(int site);
      string name = "remote";
      if (site == LOCAL) name = "local";
      return name;
    endfunction

    function string dump_kind(bit capture);
      string kind = "normal";
      if (capture) kind = "capture";
      return kind;
    endfunction

    function string text_unless(bit condition, string text);
      string result = "";
      if (!condition) result = text;
      return result;
    endfunction

    function bit source_may_present(int site);
      source_beat_t head = source_queue[site][0];
      if (head.not_before > cycle + 1) return 0;
      if (hold_starts && is_start(head.beat)) return 0;
      // A beat pinned to a phase goes out only after TREADY was high in a cycle without a handshake,
      // so that it is taken at once.
      if (head.phase >= 0) return head.phase == int'(drive.axil_clk_en) && site_ready(site) && !source_taken[site];
      return $urandom_range(99) >= gap_percent;
    endfunction

    function void push(int site, logic [2:0] user, logic [31:0] data, longint not_before = 0, int phase = -1);
      source_beat_t entry;
      entry.beat.user = user;
      entry.beat.data = data;
      entry.not_before = not_before;
      entry.phase = phase;
      source_queue[site].push_back(entry);
    endfunction

    function logic [15:0] random_rail();
      if (sample_style == 1) begin
        case ($urandom_range(3))
          1: return 16'h7fff;
          2: return 16'h8001;
          default: return 16'h8000;
        endcase
      end
      return 16'($urandom());
    endfunction

    function logic [31:0] random_sample();
      return {random_rail(), random_rail()};
    endfunction

    // One pulse on both sites. With period > 0 beat i is offered from pace_time + i * period,
    // the remote one remote_lag cycles later.
    function void push_pulse(int samples, bit end_of_cycle = 0, bit clutter = 0, longint period = 0,
                             longint remote_lag = 0);
      for (int i = 0; i < samples; i++) begin
        bit last = i == samples - 1;
        logic [2:0] user = {clutter && end_of_cycle && last, end_of_cycle && last, i == 0};
        longint at = period > 0 ? pace_time + i * period : 0;
        push(LOCAL, user, random_sample(), at);
        push(REMOTE, user, random_sample(), period > 0 ? at + remote_lag : 0);
      end
      if (period > 0) pace_time += samples * period;
    endfunction

    function void push_cycle(int pulses, int samples, bit clutter = 0, longint period = 0, longint remote_lag = 0);
      for (int p = 0; p < pulses; p++) push_pulse(samples, p == pulses - 1, clutter, period, remote_lag);
    endfunction

    function void push_sync_pulse();
      push_pulse(3, 1);
    endfunction

    // stream monitor: resets, handshakes, input stability

    function void monitor_streams();
      bit ready_any = outputs.s_loc_tready || outputs.s_rem_tready;
      if (!applied.rst_n) begin
        core_reset_cycles++;
        if (core_reset_cycles == 1) begin
          aborting = model.pending.size() > 0 ? model.pending[0] : null;
          model.reset();
          dump_done_edges.delete();
          core_reset_first_edge = cycle + 1;
          if (source_valid[LOCAL] || source_valid[REMOTE]) resets_with_beat_presented++;
        end
        since_core_reset = 0;
        ready_seen[LOCAL] = 0;
        ready_seen[REMOTE] = 0;
        if (ready_any) fail("a site TREADY is high while rst_n is low");
        if (core_reset_cycles >= 2 && outputs.m_dump_tvalid)
          fail("m_dump_tvalid is high from the second cycle of a core reset");
      end else begin
        core_reset_cycles = 0;
        since_core_reset++;
        for (int site = 0; site < 2; site++) begin
          ready_seen[site] |= site_ready(site);
          if (since_core_reset == 1041 && !ready_seen[site])
            fail($sformatf("%s TREADY did not rise within 1040 cycles of rst_n rising", site_name(site)));
        end
        // from the acceptance of the marker to the transfer of the dump's last beat
        if (model.pending.size() > 0 && ready_any) fail("a site TREADY is high while a dump is due");
      end

      for (int site = 0; site < 2; site++) begin
        beat_t seen = site == LOCAL ? beat_t'({applied.s_loc_tuser, applied.s_loc_tdata})
                                    : beat_t'({applied.s_rem_tuser, applied.s_rem_tdata});
        if (held_valid[site] && (!source_valid[site] || seen != held_beat[site]))
          fail("a site source changed its beat before TREADY");
        held_valid[site] = source_valid[site] && !site_ready(site);
        held_beat[site] = seen;
        source_taken[site] = source_valid[site] && site_ready(site);
      end

      if (!applied.rst_n) return;
      for (int site = 0; site < 2; site++) begin
        if (!source_taken[site]) continue;
        if (since_core_reset <= longint'(SWEEP_CYCLES))
          fail($sformatf("%s beat accepted %0d cycles after rst_n rose, inside the bank sweep",
                         site_name(site), since_core_reset));
        model.accept(site, source_beat[site], cycle);
        handshakes[site]++;
        last_handshake_edge[site] = cycle + 1;
      end
      model.settle(cycle);
      if (model.mismatches > mismatches_seen) mismatch_phases[applied.axil_clk_en]++;
      mismatches_seen = model.mismatches;
    endfunction

    // dump monitor

    function string describe_cell(int beat, int bank, logic [63:0] value);
      int pair_number = 63 - beat / 16;
      return $sformatf("beat %0d bank %0d (type %0d lag %0d gate %0d) real %08h imag %08h", beat, bank,
                       pair_number / LAGS, pair_number % LAGS, beat_gate(beat, bank), value[31:0], value[63:32]);
    endfunction

    function void compare_beat(int beat, logic [255:0] expected, string reference);
      logic [255:0] data = outputs.m_dump_tdata;
      if (data === expected) return;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (data[64 * bank +: 64] !== expected[64 * bank +: 64]) begin
          fail($sformatf("dump beat differs from the %s: got %s", reference,
                         describe_cell(beat, bank, data[64 * bank +: 64])));
          $display("      expected %s", describe_cell(beat, bank, expected[64 * bank +: 64]));
          return;
        end
      end
    endfunction

    function void monitor_dump();
      dump_record record = null;
      bit transfer = outputs.m_dump_tvalid && (!ready_honoured || applied.m_dump_tready);
      longint taken;
      longint latency;

      // where TREADY is honoured, a waiting beat holds
      if (ready_honoured && applied.rst_n) begin
        if (dump_waiting && (!outputs.m_dump_tvalid || {outputs.m_dump_tlast, outputs.m_dump_tdata} !== dump_held))
          fail("dump beat changed while TREADY was low");
        dump_waiting = outputs.m_dump_tvalid && !applied.m_dump_tready;
        dump_held = {outputs.m_dump_tlast, outputs.m_dump_tdata};
      end else begin
        dump_waiting = 0;
      end

      // Nested, because Verilator 5.046 can evaluate every operand of such an && chain and
      // dereference an empty queue.
      if (applied.rst_n) begin
        if (model.pending.size() > 0) begin
          dump_record due = model.pending[0];
          if (model.expects_valid(due) && !outputs.m_dump_tvalid)
            fail($sformatf("m_dump_tvalid fell with beat %0d of a dump due", due.sent));
          transfer = model.stream_cycle(due, outputs.m_dump_tvalid, applied.m_dump_tready);
        end else if (outputs.m_dump_tvalid) begin
          fail("m_dump_tvalid is high with no dump due");
          return;
        end
      end
      if (!transfer) return;
      if (!applied.rst_n) begin
        // the first reset cycle may still carry a beat of the aborted dump
        record = aborting;
        if (record == null || core_reset_cycles > 1) return;
      end else begin
        record = model.pending[0];
      end
      compare_beat(record.sent, record.beats[record.sent], "bench reference");
      if (workload_vectors && record != aborting)
        compare_beat(record.sent, workload_dumps[dumps_checked * BEATS + record.sent], "generated vectors");
      if (outputs.m_dump_tlast != (record.sent == BEATS - 1))
        fail($sformatf("m_dump_tlast is %0d on beat %0d", outputs.m_dump_tlast, record.sent));
      record.sent++;
      if (record.sent < BEATS) return;
      if (record == aborting) begin
        aborting = null;
        return;
      end
      taken = cycle - record.trigger - record.held;
      void'(model.pending.pop_front());
      dump_done_edges.push_back(cycle + 1);
      dumps_checked++;
      dump_end_indices.push_back(record.end_n);
      if (taken > worst_dump_cycles) worst_dump_cycles = taken;
      if (record.held > longest_hold) longest_hold = record.held;
      if (record.held > 0) held_dumps++;
      note($sformatf("dump %0d checked (%s, marker pair at n = %0d, %0d cycles%s)", dumps_checked,
                     dump_kind(record.capture), record.end_n, taken,
                     text_unless(!ready_honoured, $sformatf(" and %0d held", record.held))));
      if (taken > longint'(DUMP_BOUND))
        fail($sformatf("dump took %0d cycles from its marker, over %0d", taken, DUMP_BOUND));
      if (!model.dump_on_time(record, taken, latency))
        fail($sformatf("dump took %0d cycles besides its %0d update groups and %0d held cycles, where earlier dumps took %0d",
                       latency, update_groups(record.end_n), record.held, model.dump_latency));
    endfunction

    // The receiver decides TREADY after the monitors, so a run task can still override it.
    function bit receiver_ready();
      dump_record due;
      if (model.pending.size() == 0) begin
        planned = null;
        plan = null;
        hold_left = 0;
        return idle_ready;
      end
      due = model.pending[0];
      if (due != planned) begin
        planned = due;
        plan = plans.size() > 0 ? plans.pop_front() : null;
        hold_left = 0;
        random_left = plan != null ? plan.random_budget : 0;
      end
      if (plan == null) return 1;
      if (!due.started) begin
        if (plan.hold_beats.size() > 0)
          if (plan.hold_beats[0] == 0) return 0;
        return $urandom_range(99) < plan.early_ready_percent;
      end

      // The first cycle of a hold at beat 0 has passed by the time TVALID is seen.
      if (hold_left == 0 && plan.hold_beats.size() > 0) begin
        if (plan.hold_beats[0] == due.sent) begin
          hold_left = plan.hold_cycles[0] - int'(due.sent == 0);
          void'(plan.hold_beats.pop_front());
          void'(plan.hold_cycles.pop_front());
        end
      end
      if (hold_left == 0 && random_left > 0 && $urandom_range(99) < plan.random_percent) begin
        hold_left = $urandom_range(1, random_left < 16 ? random_left : 16);
        random_left -= hold_left;
      end
      if (hold_left > 0) begin
        hold_left--;
        return 0;
      end
      return 1;
    endfunction

    // register interface monitor, sampled before each axil_clk edge

    function void monitor_axil();
      longint axil_edge = cycle + 1;
      axil_aw_taken = 0;
      axil_w_taken = 0;
      axil_b_taken = 0;
      axil_ar_taken = 0;
      axil_r_taken = 0;
      axil_in_reset = !applied.s_axil_aresetn;
      if (outputs.s_axil_bvalid && !b_seen) begin
        b_seen = 1;
        last_b_edge = axil_edge - 2;
      end
      if (!applied.s_axil_aresetn) begin
        register_reset_cycles++;
        if (register_reset_cycles == 1) b_seen_at_reset = b_seen;
        if (outputs.s_axil_awready || outputs.s_axil_wready || outputs.s_axil_arready)
          fail("an AXI4-Lite ready is high while s_axil_aresetn is low");
        if (register_reset_cycles >= 2 && (outputs.s_axil_bvalid || outputs.s_axil_rvalid))
          fail("BVALID or RVALID is high after the first register-clock edge of a register reset");
        // the code table returns to all +1 at the first register-clock edge of the reset
        foreach (model.codes[c]) model.codes[c] = '0;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_waiting = 0;
        r_waiting = 0;
        aw_waiting = 0;
        w_waiting = 0;
        ar_waiting = 0;
        aw_pending = 0;
        w_pending = 0;
        read_pending = 0;
        b_countdown = 0;
        r_countdown = 0;
        b_seen = 0;
        return;
      end
      register_reset_cycles = 0;

      // each ready is high exactly while its channel is idle
      if (outputs.s_axil_awready != !aw_pending)
        fail($sformatf("AWREADY is %0d while a write address is %sin flight", outputs.s_axil_awready,
                       text_unless(aw_pending, "not ")));
      if (outputs.s_axil_wready != !w_pending)
        fail($sformatf("WREADY is %0d while write data is %sin flight", outputs.s_axil_wready, text_unless(w_pending, "not ")));
      if (outputs.s_axil_arready != !read_pending)
        fail($sformatf("ARREADY is %0d while a read is %sin flight", outputs.s_axil_arready, text_unless(read_pending, "not ")));

      // B one register-clock edge after the later of AW and W, R from the AR edge
      if (b_countdown > 0) begin
        b_countdown--;
        if (b_countdown == 1 && outputs.s_axil_bvalid) fail("BVALID rose at the edge of the write's last handshake");
        if (b_countdown == 0 && !outputs.s_axil_bvalid)
          fail("BVALID is not high one register-clock edge after the write's last handshake");
      end
      if (r_countdown > 0) begin
        r_countdown--;
        if (!outputs.s_axil_rvalid) fail("RVALID is not high from the AR handshake edge");
      end

      // the slave's responses hold while they wait, and each answers a request
      if (b_waiting && (!outputs.s_axil_bvalid || outputs.s_axil_bresp !== b_held))
        fail("B channel changed before BREADY");
      if (r_waiting && (!outputs.s_axil_rvalid || {outputs.s_axil_rresp, outputs.s_axil_rdata} !== r_held))
        fail("R channel changed before RREADY");
      if (outputs.s_axil_bvalid && (aw_count <= b_count || w_count <= b_count))
        fail("BVALID without an accepted write");
      if (outputs.s_axil_rvalid && ar_count <= r_count) fail("RVALID without an accepted read");

      // the bench's own requests hold too
      if (aw_waiting && !applied.s_axil_awvalid) fail("bench dropped AWVALID before AWREADY");
      if (w_waiting && !applied.s_axil_wvalid) fail("bench dropped WVALID before WREADY");
      if (ar_waiting && !applied.s_axil_arvalid) fail("bench dropped ARVALID before ARREADY");

      axil_aw_taken = applied.s_axil_awvalid && outputs.s_axil_awready;
      axil_w_taken = applied.s_axil_wvalid && outputs.s_axil_wready;
      axil_b_taken = outputs.s_axil_bvalid && applied.s_axil_bready;
      axil_ar_taken = applied.s_axil_arvalid && outputs.s_axil_arready;
      axil_r_taken = outputs.s_axil_rvalid && applied.s_axil_rready;
      axil_bresp_seen = outputs.s_axil_bresp;
      axil_rdata_seen = outputs.s_axil_rdata;
      axil_rresp_seen = outputs.s_axil_rresp;
      aw_count += int'(axil_aw_taken);
      w_count += int'(axil_w_taken);
      b_count += int'(axil_b_taken);
      ar_count += int'(axil_ar_taken);
      r_count += int'(axil_r_taken);
      if ((axil_aw_taken || axil_w_taken) && (aw_pending || axil_aw_taken) && (w_pending || axil_w_taken))
        b_countdown = 2;
      if (axil_aw_taken) aw_pending = 1;
      if (axil_w_taken) w_pending = 1;
      if (axil_b_taken) begin
        aw_pending = 0;
        w_pending = 0;
        b_seen = 0;
      end
      if (axil_ar_taken) begin
        read_pending = 1;
        last_ar_edge = axil_edge;
        r_countdown = 1;
      end
      if (axil_r_taken) read_pending = 0;
      b_waiting = outputs.s_axil_bvalid && !applied.s_axil_bready;
      b_held = outputs.s_axil_bresp;
      r_waiting = outputs.s_axil_rvalid && !applied.s_axil_rready;
      r_held = {outputs.s_axil_rresp, outputs.s_axil_rdata};
      aw_waiting = applied.s_axil_awvalid && !outputs.s_axil_awready;
      w_waiting = applied.s_axil_wvalid && !outputs.s_axil_wready;
      ar_waiting = applied.s_axil_arvalid && !outputs.s_axil_arready;
    endfunction

    // register interface master

    task axil_step();
      do next_cycle(); while (!axil_edge_next);
    endtask

    task wait_axil_drive_point();
      while (!axil_edge_next) next_cycle();
    endtask

    // Call at a register-clock drive point. With `immediate` the request goes out in this cycle.
    task axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                    output logic [1:0] response, output bit completed, input bit immediate = 0);
      int address_wait = immediate ? 0 : $urandom_range(2);
      int data_wait = immediate ? 0 : $urandom_range(2);
      int response_wait = immediate ? 0 : $urandom_range(3);
      bit address_done = 0;
      bit data_done = 0;
      completed = 0;
      response = 2'b11;
      for (int step = 0; step < AXIL_TIMEOUT; step++) begin
        if (!address_done && address_wait == 0) begin
          drive.s_axil_awaddr = address;
          drive.s_axil_awvalid = 1;
        end
        if (!data_done && data_wait == 0) begin
          drive.s_axil_wdata = data;
          drive.s_axil_wstrb = strobe;
          drive.s_axil_wvalid = 1;
        end
        drive.s_axil_bready = address_done && data_done && response_wait == 0;
        axil_step();
        if (axil_in_reset) begin
          drive.s_axil_awvalid = 0;
          drive.s_axil_wvalid = 0;
          drive.s_axil_bready = 0;
          return;
        end
        if (axil_aw_taken) begin
          address_done = 1;
          drive.s_axil_awvalid = 0;
        end
        if (axil_w_taken) begin
          data_done = 1;
          drive.s_axil_wvalid = 0;
        end
        if (axil_b_taken) begin
          response = axil_bresp_seen;
          drive.s_axil_bready = 0;
          completed = 1;
          return;
        end
        if (address_wait > 0) address_wait--;
        if (data_wait > 0) data_wait--;
        if (address_done && data_done && response_wait > 0) response_wait--;
      end
      fail($sformatf("write to %02h got no response in %0d register-clock cycles", address, AXIL_TIMEOUT));
      drive.s_axil_awvalid = 0;
      drive.s_axil_wvalid = 0;
      drive.s_axil_bready = 0;
    endtask

    task axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                   output bit completed, input bit immediate = 0);
      int address_wait = immediate ? 0 : $urandom_range(2);
      int response_wait = immediate ? 0 : $urandom_range(3);
      bit address_done = 0;
      completed = 0;
      response = 2'b11;
      data = '0;
      for (int step = 0; step < AXIL_TIMEOUT; step++) begin
        if (!address_done && address_wait == 0) begin
          drive.s_axil_araddr = address;
          drive.s_axil_arvalid = 1;
        end
        drive.s_axil_rready = response_wait == 0;
        axil_step();
        if (axil_in_reset) begin
          drive.s_axil_arvalid = 0;
          drive.s_axil_rready = 0;
          return;
        end
        if (axil_ar_taken) begin
          address_done = 1;
          drive.s_axil_arvalid = 0;
        end
        if (axil_r_taken) begin
          data = axil_rdata_seen;
          response = axil_rresp_seen;
          drive.s_axil_rready = 0;
          completed = 1;
          return;
        end
        if (address_wait > 0) address_wait--;
        if (response_wait > 0) response_wait--;
      end
      fail($sformatf("read of %02h got no response in %0d register-clock cycles", address, AXIL_TIMEOUT));
      drive.s_axil_arvalid = 0;
      drive.s_axil_rready = 0;
    endtask

    // Code-table writes hold pulse starts back until the write is done, because a start pair
    // accepted between the later of the AW and W handshakes and the B handshake may take either row.
    task guard_starts();
      longint deadline = cycle + 4000;
      hold_starts = 1;
      next_cycle(2);
      while ((source_valid[LOCAL] && is_start(source_beat[LOCAL]))
             || (source_valid[REMOTE] && is_start(source_beat[REMOTE]))) begin
        next_cycle();
        if (cycle > deadline) begin
          fail("a presented pulse-start beat was not taken within 4000 cycles");
          break;
        end
      end
      wait_axil_drive_point();
    endtask

    task release_starts();
      next_cycle(4);
      hold_starts = 0;
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                   input logic [1:0] expected = OKAY);
      logic [1:0] response;
      bit completed;
      bit code = address >= ADDR_CODE;
      if (code) guard_starts();
      else wait_axil_drive_point();
      axil_write(address, data, strobe, response, completed);
      if (!completed) fail($sformatf("write to %02h did not complete", address));
      else if (response !== expected)
        fail($sformatf("write to %02h answered %02b, expected %02b", address, response, expected));
      else if (code) model.write_code(int'(address[6:2]), data, strobe);
      if (code) release_starts();
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
      logic [1:0] response;
      bit completed;
      wait_axil_drive_point();
      axil_read(address, data, response, completed);
      if (!completed) fail($sformatf("read of %02h did not complete", address));
      else if (response !== expected)
        fail($sformatf("read of %02h answered %02b, expected %02b", address, response, expected));
    endtask

    task check_register(logic [7:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, data, expected, mask));
    endtask

    task check_status_bit(int position, bit expected, string what);
      check_register(ADDR_STATUS, 32'(expected) << position, what, 32'h1 << position);
    endtask

    // DUMPS steps at the edge that transfers a dump's last beat, and a read returns the value in
    // the cycle that ends with its AR handshake edge.
    function int dumps_before(longint boundary);
      int count = 0;
      foreach (dump_done_edges[i]) if (dump_done_edges[i] < boundary) count++;
      return count % 65536;
    endfunction

    task check_dumps_count();
      logic [31:0] data;
      reg_read(ADDR_DUMPS, data);
      if (data !== 32'(dumps_before(last_ar_edge)))
        fail($sformatf("DUMPS reads %0d with its AR handshake at edge %0d, expected %0d", data, last_ar_edge,
                       dumps_before(last_ar_edge)));
    endtask

    task check_counters();
      logic [31:0] status = 0;
      check_register(ADDR_LOCAL_DROPS, model.drops[LOCAL], "LOC_DROPS");
      check_register(ADDR_REMOTE_DROPS, model.drops[REMOTE], "REM_DROPS");
      check_register(ADDR_MISMATCHES, model.mismatches, "MISMATCHES");
      check_dumps_count();
      status[STATUS_SYNCED] = model.synced;
      status[STATUS_ACCUMULATING] = model.accumulating;
      status[STATUS_CLUTTER_VALID] = model.clutter_valid;
      // the sweep has ended for sure 1,040 cycles after rst_n rose
      check_register(ADDR_STATUS, status, "STATUS with no traffic",
                     since_core_reset > 1040 ? '1 : ~(32'h1 << STATUS_SWEEPING));
    endtask

    task program_codes(bit from_vectors = 0);
      for (int c = 0; c < CODES; c++)
        reg_write(ADDR_CODE + 8'(4 * c), from_vectors ? {16'h0, workload_codes[c]} : $urandom());
    endtask

    // resets

    task core_reset(int length = CORE_RESET_CYCLES);
      drive.rst_n = 0;
      next_cycle(length);
      drive.rst_n = 1;
    endtask

    // call at a register-clock drive point
    task register_reset(int length = REGISTER_RESET_CYCLES);
      drive.s_axil_aresetn = 0;
      repeat (length) axil_step();
      drive.s_axil_aresetn = 1;
    endtask

    task both_resets();
      wait_axil_drive_point();
      drive.rst_n = 0;
      drive.s_axil_aresetn = 0;
      repeat (REGISTER_RESET_CYCLES) axil_step();
      drive.rst_n = 1;
      drive.s_axil_aresetn = 1;
    endtask

    task start_up();
      logic [31:0] id;
      next_cycle(3);
      both_resets();
      reg_read(ADDR_ID, id);
      if (id !== {24'h4c5043, 8'(REVISION)}) fail($sformatf("ID reads %08h, expected revision %0d", id, REVISION));
      note($sformatf("ID %08h, revision %0d", id, id[7:0]));
    endtask

    // waiting

    function bit traffic_busy();
      return source_queue[LOCAL].size() > 0 || source_queue[REMOTE].size() > 0 || source_valid[LOCAL]
             || source_valid[REMOTE] || model.pending.size() > 0 || outputs.m_dump_tvalid;
    endfunction

    task wait_idle(longint limit = 100000);
      longint deadline = cycle + limit;
      int quiet = 0;
      while (quiet < 40) begin
        next_cycle();
        quiet = traffic_busy() ? 0 : quiet + 1;
        if (cycle > deadline) begin
          int sent = 0;
          if (model.pending.size() > 0) sent = model.pending[0].sent;
          fail($sformatf("traffic did not drain in %0d cycles: queued %0d/%0d, valid %0d/%0d, dumps due %0d, %0d beats sent",
                         limit, source_queue[LOCAL].size(), source_queue[REMOTE].size(), source_valid[LOCAL],
                         source_valid[REMOTE], model.pending.size(), sent));
          finish_run();
        end
      end
      wait_axil_drive_point();
    endtask

    task wait_until_accumulating(int code, int n);
      longint deadline = cycle + 100000;
      while (!(model.accumulating && model.code_index == code && model.n >= n)) begin
        next_cycle();
        if (cycle > deadline) begin
          fail($sformatf("code %0d, sample %0d was never reached", code, n));
          finish_run();
        end
      end
    endtask

    task wait_dump_beat(int beat);
      longint deadline = cycle + 100000;
      forever begin
        if (model.pending.size() > 0)
          if (model.pending[0].sent >= beat) break;
        next_cycle();
        if (cycle > deadline) begin
          fail($sformatf("dump beat %0d was never reached", beat));
          finish_run();
        end
      end
    endtask

    task wait_handshakes(int site, longint count);
      longint deadline = cycle + 100000;
      while (handshakes[site] < count) begin
        next_cycle();
        if (cycle > deadline) begin
          fail($sformatf("%0d handshakes were never reached", count));
          finish_run();
        end
      end
    endtask

    // Feeds non-start local beats, which the ingress drops while it seeks a pulse start, and
    // returns the expected LOC_DROPS at a register-clock drive point.
    task make_drops(input int count, output int expected);
      longint deadline = cycle + 4000;
      for (int i = 0; i < count; i++) push(LOCAL, 3'b000, random_sample());
      while (source_queue[LOCAL].size() > 0 || source_valid[LOCAL]) begin
        next_cycle();
        if (cycle > deadline) begin
          fail("local beats were not taken while seeking");
          finish_run();
        end
      end
      next_cycle(8);
      wait_axil_drive_point();
      expected = model.drops[LOCAL];
    endtask

    function void expect_dumps(int count, string where);
      if (dumps_checked != count) fail($sformatf("%0d dumps checked %s, expected %0d", dumps_checked, where, count));
    endfunction

    function longint pair_interval();
      longint worst = 0;
      for (int i = 1; i < model.pairs.size(); i++) begin
        pair_record_t previous = model.pairs[i - 1];
        pair_record_t current = model.pairs[i];
        if (current.n == previous.n + 1 && previous.n >= 15 && current.n <= 63
            && current.accepted - previous.accepted > worst)
          worst = current.accepted - previous.accepted;
      end
      return worst;
    endfunction

    // runs

    task run();
      note($sformatf("run %s", test_name));
      case (test_name)
        "workload": run_workload();
        "markers": run_markers();
        "clutter": run_clutter();
        "code_write": run_code_write();
        "overflow": run_overflow();
        "lost_beats": run_lost_beats();
        "tready": run_tready();
        "tready_holds": run_tready_holds();
        "tready_random": run_tready_random();
        "tready_reset": run_tready_reset();
        "mismatch": run_mismatch();
        "reset_lag": run_reset_lag();
        "resets": run_resets();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

    task run_workload();
      longint interval;
      watchdog_cycles = 120000;
      if (!workload_local[0][35] || !workload_remote[0][35]) begin
        fail("tests/cases/workload_*.hex could not be read");
        finish_run();
      end
      workload_vectors = 1;
      start_up();
      program_codes(1);
      for (int i = 0; i < WORKLOAD_BEATS; i++) begin
        if (workload_local[i][35]) push(LOCAL, workload_local[i][34:32], workload_local[i][31:0]);
        if (workload_remote[i][35]) push(REMOTE, workload_remote[i][34:32], workload_remote[i][31:0]);
      end
      wait_idle();
      expect_dumps(2, "against the generated vectors");
      check_counters();
      interval = pair_interval();
      $display("FIGURE pair_interval_cycles %0d", interval);
      if (interval == 0) fail("no full fan-out pair interval was measured");
      if (interval > longint'(PAIR_BOUND)) fail($sformatf("pair interval %0d is over %0d cycles", interval, PAIR_BOUND));
    endtask

    // The last update of a marker pair at n is to gate n - 15, and with n = 15 + 17b + 4(d - 1) the
    // dump reads that cell in bank b d cycles later, so the twelve markers reach the sum register
    // and both delayed copies (d = 1, 2, 3) in every bank. Each code cycle opens with a pulse as
    // long as its marker pulse. The forwarded cell then already holds a sum in the macro, and a
    // forward mux that let that stale word through would change the dump. After a dump the
    // stale word would be zero and hide it.
    task run_markers();
      int wanted[12];
      watchdog_cycles = 300000;
      foreach (wanted[i]) wanted[i] = 15 + 17 * (i / 3) + 4 * (i % 3);
      start_up();
      program_codes();
      push_sync_pulse();
      foreach (wanted[i]) begin
        push_pulse(wanted[i] + 1);
        push_pulse(wanted[i] + 1, 1);
      end
      wait_idle(250000);
      expect_dumps(12, "with markers reaching each forwarding source of each bank");
      foreach (dump_end_indices[i])
        if (i < 12 && dump_end_indices[i] != wanted[i])
          fail($sformatf("dump %0d had its marker pair at n = %0d, wanted %0d", i, dump_end_indices[i], wanted[i]));
      check_counters();
    endtask

    task run_clutter();
      watchdog_cycles = 300000;
      start_up();
      program_codes();
      gap_percent = 20;
      push_sync_pulse();
      push_cycle(2, 24, 0);
      wait_idle();
      check_status_bit(STATUS_CLUTTER_VALID, 0, "STATUS.clutter_valid before a capture");
      push_cycle(2, 24, 1);
      wait_idle();
      check_status_bit(STATUS_CLUTTER_VALID, 1, "STATUS.clutter_valid after a capture");
      push_cycle(2, 24, 0);
      wait_dump_beat(200);
      check_status_bit(STATUS_DUMPING, 1, "STATUS.dumping in a dump");
      wait_idle();
      push_cycle(1, 30, 0);
      push_cycle(2, 20, 1);
      push_cycle(2, 24, 0);
      fork
        watch_dumps_count(3);
        wait_idle();
      join
      expect_dumps(6, "over captures and subtractions");
      check_counters();

      // DUMPS passes 128, with code cycles of one pulse of two pairs
      gap_percent = 0;
      for (int i = 0; i < 124; i++) push_pulse(2, 1);
      wait_idle(200000);
      expect_dumps(130, "after short code cycles");
      check_counters();
    endtask

    // DUMPS read back to back across the last beats of each dump
    task watch_dumps_count(int dumps);
      repeat (dumps) begin
        wait_dump_beat(1010);
        wait_axil_drive_point();
        repeat (8) begin
          logic [31:0] data;
          logic [1:0] response;
          bit completed;
          axil_read(ADDR_DUMPS, data, response, completed, 1);
          if (!completed || response !== OKAY) fail("DUMPS read did not complete with OKAY");
          else if (data !== 32'(dumps_before(last_ar_edge)))
            fail($sformatf("DUMPS reads %0d with its AR handshake at edge %0d, expected %0d", data, last_ar_edge,
                           dumps_before(last_ar_edge)));
        end
      end
    endtask

    task run_code_write();
      logic [31:0] data;
      logic [15:0] rows[CODES];
      watchdog_cycles = 80000;
      start_up();

      // register map
      check_register(ADDR_CLEAR, 0, "CLEAR");
      reg_read(8'h1c, data, SLVERR);
      if (data !== 0) fail($sformatf("unmapped read returned %08h", data));
      reg_read(8'h40, data, SLVERR);
      reg_write(8'h7c, 32'hffffffff, 4'hf, SLVERR);
      reg_write(8'h20, 32'hffffffff, 4'hf, SLVERR);
      walk_code_table();
      for (int c = 0; c < CODES; c++) begin
        data = $urandom();
        reg_write(ADDR_CODE + 8'(4 * c), data);
        rows[c] = data[15:0];
      end
      reg_write(ADDR_CODE + 8'd20, 32'h12345678, 4'b0001);
      rows[5][7:0] = 8'h78;
      reg_write(ADDR_CODE + 8'd24, 32'h9abcdef0, 4'b0010);
      rows[6][15:8] = 8'hde;
      reg_write(ADDR_CODE + 8'd28, 32'h0f0f0f0f, 4'b1100);
      for (int c = 0; c < CODES; c++)
        check_register(ADDR_CODE + 8'(4 * c), {16'h0, rows[c]}, $sformatf("CODE[%0d]", c));
      check_register(ADDR_CODE + 8'd3, {16'h0, rows[0]}, "CODE[0] at byte offset 3");
      fork
        reg_write(ADDR_CODE + 8'd40, 32'h0000a5a5);
        check_register(ADDR_CODE + 8'd44, {16'h0, rows[11]}, "CODE[11] read beside a write");
      join
      rows[10] = 16'ha5a5;
      check_register(ADDR_CODE + 8'd40, {16'h0, rows[10]}, "CODE[10]");

      // a read of the row being written sees the new value only after the BVALID edge
      for (int trial = 0; trial < 6; trial++) begin
        logic [15:0] fresh = 16'($urandom());
        fork
          reg_write(ADDR_CODE + 8'd48, {16'h0, fresh});
          reg_read(ADDR_CODE + 8'd48, data);
        join
        if (data !== {16'h0, last_ar_edge > last_b_edge ? fresh : rows[12]})
          fail($sformatf("CODE[12] read %04h with AR at edge %0d and BVALID at edge %0d, old %04h new %04h", data,
                         last_ar_edge, last_b_edge, rows[12], fresh));
        rows[12] = fresh;
      end

      // writes to read-only registers are taken and change nothing
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hffffffff);
      reg_write(ADDR_LOCAL_DROPS, 32'h1234);
      reg_write(ADDR_DUMPS, 32'h1234);
      check_register(ADDR_ID, {24'h4c5043, 8'(REVISION)}, "ID after a write");
      check_counters();

      // a second write and a second read wait while the first responses are held back
      begin
        logic [15:0] first = 16'($urandom());
        logic [15:0] second = 16'($urandom());
        overlapped_requests(first, second, rows[10], rows[11]);
        rows[20] = first;
        rows[21] = second;
        check_register(ADDR_CODE + 8'd80, {16'h0, rows[20]}, "CODE[20] after overlapped writes");
        check_register(ADDR_CODE + 8'd84, {16'h0, rows[21]}, "CODE[21] after overlapped writes");
      end

      // data ahead of its address and an address ahead of its data, each with the next request waiting
      begin
        logic [15:0] values[4];
        values[0] = ~rows[22];
        values[1] = ~values[0];
        values[2] = ~rows[24];
        values[3] = ~values[2];
        early_requests(values);
        for (int i = 0; i < 4; i++) begin
          rows[22 + i] = values[i];
          check_register(ADDR_CODE + 8'(4 * (22 + i)), {16'h0, rows[22 + i]},
                         $sformatf("CODE[%0d] after requests ahead of their partners", 22 + i));
        end
      end

      // rows change while pulse 1 accumulates: its own row is latched, the next pulse takes the new one
      gap_percent = 10;
      push_sync_pulse();
      push_cycle(3, 24);
      push_cycle(2, 24);
      wait_until_accumulating(1, 10);
      check_status_bit(STATUS_ACCUMULATING, 1, "STATUS.accumulating in a pulse");
      reg_write(ADDR_CODE + 8'd4, {16'h0, ~rows[1]});
      reg_write(ADDR_CODE + 8'd8, {16'h0, rows[2] ^ 16'h00ff});
      wait_idle();
      expect_dumps(2, "around the code-table writes");
      check_register(ADDR_CODE + 8'd4, {16'h0, ~rows[1]}, "CODE[1] after the change");
      check_counters();
    endtask

    // Writes to CODE[20] and CODE[21] and reads of CODE[10] and CODE[11] are offered back to back.
    // BREADY and RREADY stay low for six register-clock cycles, so the second AW, W and AR wait on
    // the port while the first responses are held, and the monitor checks the ready outputs.
    task overlapped_requests(input logic [15:0] first, input logic [15:0] second, input logic [15:0] code10,
                             input logic [15:0] code11);
      logic [15:0] values[2];
      logic [31:0] read_data[2];
      int address_taken = 0;
      int data_taken = 0;
      int writes_done = 0;
      int reads_taken = 0;
      int reads_done = 0;
      values[0] = first;
      values[1] = second;
      guard_starts();
      for (int step = 0; step < AXIL_TIMEOUT && (writes_done < 2 || reads_done < 2); step++) begin
        drive.s_axil_awvalid = address_taken < 2;
        drive.s_axil_awaddr = ADDR_CODE + 8'(80 + 4 * (address_taken % 2));
        drive.s_axil_wvalid = data_taken < 2;
        drive.s_axil_wdata = {16'h0, values[data_taken % 2]};
        drive.s_axil_wstrb = 4'hf;
        drive.s_axil_bready = step >= 6;
        drive.s_axil_arvalid = reads_taken < 2;
        drive.s_axil_araddr = ADDR_CODE + 8'(40 + 4 * (reads_taken % 2));
        drive.s_axil_rready = step >= 6;
        axil_step();
        if (axil_in_reset) break;
        address_taken += int'(axil_aw_taken);
        data_taken += int'(axil_w_taken);
        reads_taken += int'(axil_ar_taken);
        if (axil_b_taken) begin
          if (axil_bresp_seen !== OKAY) fail($sformatf("overlapped write %0d answered %02b", writes_done, axil_bresp_seen));
          writes_done++;
        end
        if (axil_r_taken) begin
          if (axil_rresp_seen !== OKAY) fail($sformatf("overlapped read %0d answered %02b", reads_done, axil_rresp_seen));
          read_data[reads_done % 2] = axil_rdata_seen;
          reads_done++;
        end
      end
      drive.s_axil_awvalid = 0;
      drive.s_axil_wvalid = 0;
      drive.s_axil_bready = 0;
      drive.s_axil_arvalid = 0;
      drive.s_axil_rready = 0;
      if (writes_done != 2 || reads_done != 2) begin
        fail($sformatf("overlapped requests ended with %0d of 2 writes and %0d of 2 reads answered", writes_done,
                       reads_done));
      end else begin
        model.write_code(20, {16'h0, first}, 4'hf);
        model.write_code(21, {16'h0, second}, 4'hf);
        if (read_data[0] !== {16'h0, code10} || read_data[1] !== {16'h0, code11})
          fail($sformatf("overlapped reads of CODE[10] and CODE[11] returned %08h and %08h, expected %04h and %04h",
                         read_data[0], read_data[1], code10, code11));
      end
      release_starts();
    endtask

    // Steps the register clock until the named handshake, which the caller's request must bring.
    task axil_wait(string channel);
      for (int step = 0; step < AXIL_TIMEOUT; step++) begin
        axil_step();
        if (channel == "aw" && axil_aw_taken) return;
        if (channel == "w" && axil_w_taken) return;
        if (channel == "b" && axil_b_taken) return;
      end
      fail($sformatf("no %s handshake in %0d register-clock cycles", channel, AXIL_TIMEOUT));
    endtask

    // Writes CODE[22] to CODE[25]. The W of the first write goes out alone, and the W of the second
    // follows at once and waits on the low WREADY for four cycles before the first AW comes. The
    // third and fourth writes do the same with AW ahead of W. A slave that took a waiting request
    // into the write in flight would store the wrong row or write the wrong address.
    task early_requests(input logic [15:0] values[4]);
      guard_starts();
      drive.s_axil_bready = 1;
      drive.s_axil_wstrb = 4'hf;

      // data first
      drive.s_axil_wdata = {16'h0, values[0]};
      drive.s_axil_wvalid = 1;
      axil_wait("w");
      drive.s_axil_wdata = {16'h0, values[1]};
      repeat (4) begin
        axil_step();
        if (axil_w_taken) fail("a second W was taken while the first write waited for its address");
      end
      drive.s_axil_awaddr = ADDR_CODE + 8'd88;
      drive.s_axil_awvalid = 1;
      axil_wait("aw");
      drive.s_axil_awvalid = 0;
      axil_wait("b");
      axil_wait("w");
      drive.s_axil_wvalid = 0;
      drive.s_axil_awaddr = ADDR_CODE + 8'd92;
      drive.s_axil_awvalid = 1;
      axil_wait("aw");
      drive.s_axil_awvalid = 0;
      axil_wait("b");

      // address first
      drive.s_axil_awaddr = ADDR_CODE + 8'd96;
      drive.s_axil_awvalid = 1;
      axil_wait("aw");
      drive.s_axil_awaddr = ADDR_CODE + 8'd100;
      repeat (4) begin
        axil_step();
        if (axil_aw_taken) fail("a second AW was taken while the first write waited for its data");
      end
      drive.s_axil_wdata = {16'h0, values[2]};
      drive.s_axil_wvalid = 1;
      axil_wait("w");
      drive.s_axil_wvalid = 0;
      axil_wait("b");
      axil_wait("aw");
      drive.s_axil_awvalid = 0;
      drive.s_axil_wdata = {16'h0, values[3]};
      drive.s_axil_wvalid = 1;
      axil_wait("w");
      drive.s_axil_wvalid = 0;
      axil_wait("b");

      drive.s_axil_bready = 0;
      for (int i = 0; i < 4; i++) model.write_code(22 + i, {16'h0, values[i]}, 4'hf);
      release_starts();
    endtask

    // Every bit of every row is written to 1 and back to 0 through its own byte lane, with a
    // read-back after each step, so that no bit of the table or its write path can hold a value.
    task walk_code_table();
      logic [7:0] address;
      for (int c = 0; c < CODES; c++) begin
        address = ADDR_CODE + 8'(4 * c);
        reg_write(address, 32'h0);
        check_register(address, 32'h0, $sformatf("CODE[%0d] cleared", c));
        reg_write(address, 32'hffffffff, 4'b0001);
        check_register(address, 32'h00ff, $sformatf("CODE[%0d] with its low byte set", c));
        reg_write(address, 32'hffffffff, 4'b0010);
        check_register(address, 32'hffff, $sformatf("CODE[%0d] with both bytes set", c));
        reg_write(address, 32'h0, 4'b0001);
        check_register(address, 32'hff00, $sformatf("CODE[%0d] with its low byte cleared", c));
        reg_write(address, 32'h0, 4'b0010);
        check_register(address, 32'h0, $sformatf("CODE[%0d] with both bytes cleared", c));
      end
    endtask

    task run_overflow();
      watchdog_cycles = 80000;
      start_up();
      for (int c = 0; c < CODES; c++) reg_write(ADDR_CODE + 8'(4 * c), c % 2 == 0 ? 32'h0 : $urandom());
      sample_style = 1;
      push_sync_pulse();
      push_cycle(3, 40);
      push_cycle(2, 40);
      wait_idle();
      if (!model.overflowed) fail("the stimulus never overflowed a sum");
      expect_dumps(2, "with overflowing sums");
      // the overflow bit stays held off until the register map is approved
      check_status_bit(STATUS_OVERFLOW, 0, "STATUS.overflow");
      reg_write(ADDR_CLEAR, 32'h2);
      check_status_bit(STATUS_OVERFLOW, 0, "STATUS.overflow after its clear");
      check_counters();
    endtask

    // codes of the accumulated pulses from the reference's pulse `first` on
    function string codes_taken(int first);
      string taken = "";
      for (int i = first; i < model.pulse_codes.size(); i++) taken = {taken, $sformatf(" %0d", model.pulse_codes[i])};
      return taken;
    endfunction

    task run_lost_beats();
      int local_drops;
      int remote_drops;
      int codes_before;
      logic [15:0] row;
      watchdog_cycles = 100000;
      start_up();
      program_codes();
      push_sync_pulse();

      // a remote beat of the last pulse never arrives
      push_cycle(2, 24);
      source_queue[REMOTE].delete(source_queue[REMOTE].size() - 14);
      push_cycle(2, 24);

      // a local beat of the last pulse never arrives
      push_cycle(2, 24);
      source_queue[LOCAL].delete(source_queue[LOCAL].size() - 9);
      push_cycle(2, 24);
      wait_idle();
      expect_dumps(4, "around lost beats");
      if (model.mismatches != 2) fail($sformatf("the reference counted %0d mismatches, expected 2", model.mismatches));
      check_counters();

      // The remote start beat of pulse 1 never arrives. The local start beat waits through 16
      // remote drops, is dropped itself, and the pulse is skipped, but it still takes code 1. The
      // sources run at about the sample rate here, as the stations do, because saturated sources
      // would drift a pulse apart while one waits and lose every later pulse of the cycle the same
      // way.
      local_drops = model.drops[LOCAL];
      codes_before = model.pulse_codes.size();

      // Rows 0 to 3 each differ from the next in one baud, so a code index one off changes the
      // sign of that baud at every lag. Inverting a whole row would change no sign at all.
      row = 16'($urandom());
      reg_write(ADDR_CODE, {16'h0, row ^ 16'h0002});
      reg_write(ADDR_CODE + 8'd4, {16'h0, row});
      reg_write(ADDR_CODE + 8'd8, {16'h0, row ^ 16'h0001});
      reg_write(ADDR_CODE + 8'd12, {16'h0, row ^ 16'h0003});

      pace_time = cycle + 20;
      push_cycle(4, 24, 0, 170);
      source_queue[REMOTE].delete(source_queue[REMOTE].size() - 72);
      push_cycle(2, 24, 0, 170);
      wait_idle();
      expect_dumps(6, "around a lost start beat");
      if (model.drops[LOCAL] != local_drops + 24)
        fail($sformatf("the reference dropped %0d local beats of the skipped pulse, expected 24",
                       model.drops[LOCAL] - local_drops));
      if (codes_taken(codes_before) != " 0 2 3 0 1")
        fail($sformatf("the reference decoded the pulses with codes%s, expected 0 2 3 0 1",
                       codes_taken(codes_before)));
      check_counters();

      // The local start beat of the first pulse of a code cycle never arrives, so the remote start
      // beat times out. The skipped pulse still takes code 0, and pulses 1 to 3 keep codes 1 to 3.
      local_drops = model.drops[LOCAL];
      remote_drops = model.drops[REMOTE];
      codes_before = model.pulse_codes.size();
      pace_time = cycle + 20;
      push_cycle(4, 24, 0, 170);
      source_queue[LOCAL].delete(source_queue[LOCAL].size() - 96);
      wait_idle();
      expect_dumps(7, "around a lost first start beat");
      if (model.drops[LOCAL] != local_drops + 23 || model.drops[REMOTE] != remote_drops + 24)
        fail($sformatf("the reference dropped %0d local and %0d remote beats of the skipped first pulse, expected 23 and 24",
                       model.drops[LOCAL] - local_drops, model.drops[REMOTE] - remote_drops));
      if (codes_taken(codes_before) != " 1 2 3")
        fail($sformatf("the reference decoded the pulses after a skipped first pulse with codes%s, expected 1 2 3",
                       codes_taken(codes_before)));
      check_counters();
    endtask

    task drive_dump_ready();
      // low until the first TVALID, then a one-cycle stall, a 64-cycle hold and random stalls
      drive.m_dump_tready = 0;
      while (!outputs.m_dump_tvalid) next_cycle();
      next_cycle(3);
      drive.m_dump_tready = 1;
      wait_dump_beat(100);
      drive.m_dump_tready = 0;
      next_cycle();
      drive.m_dump_tready = 1;
      wait_dump_beat(300);
      drive.m_dump_tready = 0;
      next_cycle(64);
      while (traffic_busy()) begin
        drive.m_dump_tready = $urandom_range(99) >= 30;
        next_cycle();
      end
      drive.m_dump_tready = 1;
    endtask

    // A0 reads no TREADY, so every cycle with TVALID is a transfer.
    task run_tready();
      watchdog_cycles = 80000;
      if (ready_honoured) begin
        fail("run tready is for A0, which ignores TREADY");
        finish_run();
      end
      start_up();
      program_codes();
      push_sync_pulse();
      push_cycle(2, 20);
      push_cycle(1, 40);
      fork
        drive_dump_ready();
        wait_idle();
      join
      expect_dumps(2, "with TREADY held low");
      check_counters();
    endtask

    // runs of the A1 dump receiver

    task start_receiver();
      if (!ready_honoured) begin
        fail($sformatf("run %s needs revision A1, which holds beats while TREADY is low", test_name));
        finish_run();
      end
      start_up();
      program_codes();
      receiver_on = 1;
    endtask

    function receiver_plan hold_plan(int beat = -1, int cycles = 0);
      receiver_plan made = new();
      if (beat >= 0) made.hold(beat, cycles);
      return made;
    endfunction

    function void expect_holds(longint longest, int dumps);
      if (longest_hold < longest)
        fail($sformatf("the longest hold of a dump was %0d cycles, the run needs %0d", longest_hold, longest));
      if (held_dumps < dumps) fail($sformatf("%0d dumps were held, the run needs %0d", held_dumps, dumps));
      if (plans.size() > 0) fail($sformatf("%0d receiver plans were not used", plans.size()));
    endfunction

    // Fixed holds. The first dump runs unheld and pins the dump latency that every held dump must
    // keep. One-cycle stalls in mid-dump and right after the forwarding reads catch a bank whose
    // sum register runs on in a hold, which would send its own clearing zero.
    task run_tready_holds();
      receiver_plan stalls;
      int stall_beats[] = '{2, 3, 4, 100, 102, 511, 1022};
      int wanted[12];
      watchdog_cycles = 400000;
      start_receiver();
      push_sync_pulse();

      // unheld, then TREADY low until TVALID
      plans.push_back(hold_plan());
      plans.push_back(hold_plan(0, 1));
      push_cycle(2, 24);
      push_cycle(2, 24);

      // one-cycle stalls, then a 64-cycle hold
      stalls = hold_plan(1, 1);
      foreach (stall_beats[i]) stalls.hold(stall_beats[i], 1);
      plans.push_back(stalls);
      plans.push_back(hold_plan(600, HOLD_BUDGET));
      push_cycle(2, 30);
      push_cycle(2, 30, 1);

      // a hold on the last beat while the next code cycle's first pair waits
      plans.push_back(hold_plan(BEATS - 1, 20));
      plans.push_back(hold_plan(0, HOLD_BUDGET));
      push_cycle(2, 24);
      push_cycle(1, 24);
      wait_idle();
      expect_dumps(6, "with fixed holds");
      check_counters();

      // markers that reach each forwarding source of each bank, held at their first beats
      foreach (wanted[i]) begin
        receiver_plan marker_plan = hold_plan(0, 1 + i % 3);
        for (int beat = 1; beat < 8; beat++) marker_plan.hold(beat, 1);
        wanted[i] = 15 + 17 * (i / 3) + 4 * (i % 3);
        plans.push_back(marker_plan);
        push_pulse(wanted[i] + 1);
        push_pulse(wanted[i] + 1, 1);
      end
      wait_idle(300000);
      expect_dumps(18, "with markers at the forwarding sources");
      expect_holds(HOLD_BUDGET, 17);
      check_counters();
    endtask

    // Random receivers: TREADY random before TVALID, and up to 64 held cycles per dump in bursts,
    // over code cycles of random length and sources with gaps.
    task run_tready_random();
      watchdog_cycles = 300000;
      start_receiver();
      gap_percent = 10;
      push_sync_pulse();
      plans.push_back(hold_plan());
      push_cycle(2, 24);
      for (int i = 0; i < 12; i++) begin
        receiver_plan random_plan = new();
        int budget = i == 0 ? HOLD_BUDGET : $urandom_range(2, HOLD_BUDGET);
        random_plan.early_ready_percent = $urandom_range(100);
        // TREADY may be low when TVALID rises, which is a held cycle too
        budget--;
        if (i % 4 == 1) begin
          random_plan.hold(0, 1);
          budget--;
        end
        random_plan.random_budget = budget;
        random_plan.random_percent = $urandom_range(1, 8);
        plans.push_back(random_plan);
        push_cycle($urandom_range(1, 2), $urandom_range(8, 90), $urandom_range(3) == 0);
      end
      idle_ready = 0;
      wait_idle(250000);
      idle_ready = 1;
      expect_dumps(13, "with random holds");
      expect_holds(1, 10);
      check_counters();
    endtask

    // waits until the due dump has the beat on the port and has been held for `cycles`
    task wait_hold(int beat, int cycles);
      longint deadline = cycle + 20000;
      forever begin
        if (model.pending.size() > 0)
          if (model.pending[0].sent == beat && model.pending[0].held >= cycles) break;
        next_cycle();
        if (cycle > deadline) begin
          fail($sformatf("beat %0d was never held for %0d cycles", beat, cycles));
          finish_run();
        end
      end
    endtask

    // A dump and its code cycle after a reset, held at its start and in mid-dump
    task dump_after_reset();
      receiver_plan after = hold_plan(0, 2);
      after.hold(40, 3);
      plans.push_back(after);
      push_sync_pulse();
      push_cycle(2, 24);
      wait_idle();
      check_counters();
    endtask

    // Core resets in held beats. With TREADY low through the reset nothing is taken, TVALID is low
    // from the second reset cycle, and no beat of the aborted dump shows again after the reset.
    // With TREADY high in the first reset cycle the held beat may still be taken.
    task run_tready_reset();
      dump_record cut;
      watchdog_cycles = 200000;
      start_receiver();
      push_sync_pulse();
      plans.push_back(hold_plan());
      push_cycle(2, 24);
      wait_idle();

      // in mid-dump, TREADY low through the reset and for a while after it
      plans.push_back(hold_plan(300, HOLD_BUDGET));
      push_cycle(2, 24);
      wait_hold(300, 10);
      idle_ready = 0;
      core_reset();
      next_cycle(200);
      idle_ready = 1;
      wait_idle();
      expect_dumps(1, "after a reset in a held beat");
      dump_after_reset();

      // in mid-dump, TREADY rising in the first reset cycle
      plans.push_back(hold_plan(500, HOLD_BUDGET));
      push_cycle(2, 24, 1);
      wait_hold(500, 7);
      cut = model.pending[0];
      drive.m_dump_tready = 1;
      core_reset();
      if (cut.sent != 501) fail($sformatf("the held beat 500 was not taken in the first reset cycle (%0d sent)", cut.sent));
      check_status_bit(STATUS_CLUTTER_VALID, 0, "STATUS.clutter_valid after a reset in a held capture");
      dump_after_reset();

      // on the first beat, TREADY low since before TVALID
      plans.push_back(hold_plan(0, HOLD_BUDGET));
      push_cycle(2, 24);
      wait_hold(0, 3);
      idle_ready = 0;
      core_reset();
      next_cycle(50);
      idle_ready = 1;
      dump_after_reset();

      // on the last beat, with the next code cycle waiting at the sources
      plans.push_back(hold_plan(BEATS - 1, HOLD_BUDGET));
      push_cycle(2, 24);
      push_cycle(2, 24);
      wait_hold(BEATS - 1, 5);
      core_reset();
      wait_idle();
      dump_after_reset();
      expect_dumps(6, "around resets in held beats");
      expect_holds(5, 4);
    endtask

    task run_mismatch();
      watchdog_cycles = 120000;
      start_up();
      program_codes();
      push_sync_pulse();
      push_cycle(1, 24);
      wait_idle();

      // remote end marker alone, its pair taken in each register-clock phase; then the local one alone
      for (int p = 0; p < 5; p++) begin
        bit local_marker = p == 4;
        int phase = p % 2;
        for (int i = 0; i < 24; i++) begin
          bit marked = i == 8;
          logic [2:0] user = {1'b0, 1'b0, i == 0};
          push(LOCAL, marked && local_marker ? 3'b010 : user, random_sample(), 0, marked ? phase : -1);
          push(REMOTE, marked && !local_marker ? 3'b010 : user, random_sample(), 0, marked ? phase : -1);
        end
      end
      push_cycle(2, 24);
      wait_idle();
      if (model.mismatches != 5) fail($sformatf("the reference counted %0d mismatches, expected 5", model.mismatches));
      if (mismatch_phases[0] == 0 || mismatch_phases[1] == 0)
        fail($sformatf("mismatch pairs by axil_clk_en phase: %0d low, %0d high", mismatch_phases[0],
                       mismatch_phases[1]));
      check_counters();

      // counters clear together
      reg_write(ADDR_CLEAR, 32'h1);
      model.clear_counters();
      check_counters();

      // a clear without WSTRB[0] clears nothing
      reg_write(ADDR_CLEAR, 32'h1, 4'b1110);
      check_counters();

      // A clear that meets a drop event keeps it. Drops start from a start pair that disagrees on
      // TUSER[1], which leaves the ingress seeking, and the two runs of drops put them on opposite
      // register-clock phases, so one of them meets the clear's own cycle.
      push(LOCAL, 3'b001, random_sample());
      push(REMOTE, 3'b011, random_sample());
      wait_idle();
      measure_drop_latency();
      for (int phase = 0; phase < 2; phase++) clear_in_drops(phase);
      if (clears_meeting_drops == 0) fail("no clear met a drop event in its own cycle");
      check_register(ADDR_MISMATCHES, 0, "MISMATCHES after the clears");

      // realign and finish with a checked cycle
      push_cycle(2, 24);
      wait_idle();
      expect_dumps(4, "around marker mismatches");
      check_counters();

      // Every counter passes 128: pulses of two pairs whose second pair disagrees on TUSER[1], then
      // a run of beats on both sites that the ingress drops while it seeks.
      for (int i = 0; i < 130; i++) begin
        push(LOCAL, 3'b001, random_sample());
        push(REMOTE, 3'b001, random_sample());
        push(LOCAL, 3'b000, random_sample());
        push(REMOTE, 3'b010, random_sample());
      end
      for (int i = 0; i < 130; i++) begin
        push(LOCAL, 3'b000, random_sample());
        push(REMOTE, 3'b000, random_sample());
      end
      push_cycle(2, 24);
      wait_idle();
      expect_dumps(5, "after counting past 128");
      if (model.mismatches < 128 || model.drops[LOCAL] < 128 || model.drops[REMOTE] < 128)
        fail($sformatf("the reference counted %0d mismatches and %0d/%0d drops, under 128", model.mismatches,
                       model.drops[LOCAL], model.drops[REMOTE]));
      check_counters();
    endtask

    // A lone drop is read back with reads every four cycles, four times with the drop one cycle
    // later each time, which pins the cycle in which LOC_DROPS steps after the beat is taken.
    task measure_drop_latency();
      int low = 0;
      int high = 1000;
      for (int shift = 0; shift < 4; shift++) begin
        logic [31:0] values[8];
        longint edges[8];
        int count_before = model.drops[LOCAL];
        longint taken;
        int seen = -1;
        fork
          for (int i = 0; i < 8; i++) begin
            logic [1:0] response;
            bit completed;
            axil_read(ADDR_LOCAL_DROPS, values[i], response, completed, 1);
            edges[i] = last_ar_edge;
            if (!completed || response !== OKAY) fail("LOC_DROPS read did not complete with OKAY");
          end
          begin
            next_cycle(5 + shift);
            push(LOCAL, 3'b000, random_sample(), cycle + 1);
          end
        join
        taken = last_handshake_edge[LOCAL];
        for (int i = 1; i < 8 && seen < 0; i++) if (values[i] == count_before + 1 && values[i - 1] == count_before) seen = i;
        if (seen < 0) begin
          fail($sformatf("a lone drop taken at edge %0d never showed in LOC_DROPS", taken));
          return;
        end
        // the step edge u satisfies edges[seen - 1] <= u <= edges[seen] - 1
        if (edges[seen - 1] - taken > low) low = int'(edges[seen - 1] - taken);
        if (edges[seen] - 1 - taken < high) high = int'(edges[seen] - 1 - taken);
        wait_axil_drive_point();
      end
      if (low != high || low < 1) begin
        fail($sformatf("LOC_DROPS step after a drop is not one fixed latency: %0d to %0d cycles", low, high));
        return;
      end
      drop_latency = low;
      note($sformatf("LOC_DROPS steps %0d cycles after the edge that takes a dropped beat", drop_latency));
    endtask

    // The clear acts in the core cycle that starts at its BVALID edge, so a drop whose count
    // lands at the end of that cycle survives it.
    task clear_in_drops(int phase);
      longint burst[$];
      logic [31:0] count;
      logic [1:0] response;
      bit completed;
      int expected = 0;
      bit met = 0;
      if (drop_latency < 1) return;
      reg_write(ADDR_CLEAR, 32'h1);
      model.clear_counters();
      for (int i = 0; i < 40; i++) push(LOCAL, 3'b000, random_sample(), 0, phase);
      while (source_queue[LOCAL].size() > 20) next_cycle();
      wait_axil_drive_point();
      fork
        axil_write(ADDR_CLEAR, 32'h1, 4'hf, response, completed, 1);
        while (source_queue[LOCAL].size() > 0 || source_valid[LOCAL]) begin
          next_cycle();
          if (source_taken[LOCAL]) burst.push_back(cycle + 1);
        end
      join
      if (!completed || response !== OKAY) fail("clear in a run of drops did not complete");
      wait_idle();
      foreach (burst[i]) begin
        if (burst[i] + drop_latency >= last_b_edge + 1) expected++;
        if (burst[i] + drop_latency == last_b_edge + 1) met = 1;
      end
      clears_meeting_drops += int'(met);
      reg_read(ADDR_LOCAL_DROPS, count);
      note($sformatf("clear with BVALID at edge %0d in %0d drops on phase %0d: LOC_DROPS %0d, expected %0d%s",
                     last_b_edge, burst.size(), phase, count, expected, text_unless(!met, ", a drop in the clear's cycle")));
      if (count !== 32'(expected))
        fail($sformatf("LOC_DROPS is %0d after a clear in a run of drops, expected %0d", count, expected));
      model.drops[LOCAL] = int'(count);
    endtask

    task run_reset_lag();
      longint target;
      watchdog_cycles = 200000;
      start_up();
      program_codes();
      gap_percent = 10;
      push_sync_pulse();
      push_cycle(2, 24, 1);
      push_cycle(2, 24, 0);
      wait_idle();

      // core reset in pulse 1 of a flagged cycle: neither a dump nor a capture of it
      push_cycle(3, 24, 1);
      push_cycle(2, 24, 0);
      wait_until_accumulating(1, 12);
      wait_axil_drive_point();
      core_reset();
      check_status_bit(STATUS_CLUTTER_VALID, 0, "STATUS.clutter_valid after a core reset");
      wait_idle();
      expect_dumps(3, "after the reset in a flagged cycle");
      push_cycle(1, 24, 1);
      push_cycle(1, 24, 0);
      wait_idle();

      // Core reset while the remote beat of a mid-pulse pair lags the local one. The sources run
      // at about the sample rate from here on, as the stations do.
      gap_percent = 0;
      pace_time = cycle + 20;
      push_cycle(3, 24, 0, 170, 20);
      push_cycle(2, 24, 0, 170, 20);
      target = handshakes[LOCAL] + 10;
      wait_handshakes(LOCAL, target);
      if (handshakes[REMOTE] != handshakes[LOCAL] - 1) fail("the remote beat did not lag at the reset");
      core_reset();
      wait_idle(60000);
      expect_dumps(6, "after the lagging reset");

      // core reset that loses a local pulse-start beat while its remote partner waits
      pace_time = cycle + 20;
      push_cycle(3, 24, 0, 170, 20);
      push_cycle(2, 24, 0, 170, 20);
      target = handshakes[LOCAL] + 25;
      wait_handshakes(LOCAL, target);
      if (handshakes[REMOTE] != handshakes[LOCAL] - 1) fail("the remote start beat did not lag at the reset");
      core_reset();
      wait_idle(60000);
      expect_dumps(7, "after the lost start beat");
      check_counters();
    endtask

    task run_resets();
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      int drops_before;
      watchdog_cycles = 260000;
      start_up();
      program_codes();
      gap_percent = 20;
      push_sync_pulse();
      push_cycle(2, 24);
      wait_idle();

      // core reset while accumulating; beats wait through it, registers are read in the first cycle after
      push_cycle(2, 24);
      push_cycle(2, 24);
      push_cycle(2, 24);
      wait_until_accumulating(0, 12);
      wait_axil_drive_point();
      core_reset();
      axil_read(ADDR_LOCAL_DROPS, data, response, completed, 1);
      if (!completed || response !== OKAY || data !== 0)
        fail($sformatf("LOC_DROPS read in the first cycle after a core reset: %0d %02b %08h", completed, response, data));
      check_status_bit(STATUS_SYNCED, 0, "STATUS.synced after a core reset");
      check_status_bit(STATUS_SWEEPING, 1, "STATUS.sweeping during the sweep");
      wait_idle();
      check_status_bit(STATUS_SWEEPING, 0, "STATUS.sweeping after the sweep");
      check_counters();

      // core reset in a dump
      push_cycle(2, 24);
      push_cycle(2, 24);
      wait_dump_beat(300);
      core_reset();
      push_cycle(2, 24);
      wait_idle();
      check_counters();

      // register reset in AXI4-Lite transfers, requests in its first cycle and in the first cycle after
      push_cycle(2, 24);
      push_cycle(2, 24);
      guard_starts();
      fork
        axil_write(ADDR_CODE + 8'd8, 32'h5555, 4'hf, response, completed);
        begin
          axil_step();
          register_reset();
        end
      join
      axil_read(ADDR_ID, data, response, completed, 1);
      if (!completed || response !== OKAY || data[31:8] !== 24'h4c5043)
        fail($sformatf("ID read in the first cycle after a register reset: %0d %02b %08h", completed, response, data));
      check_register(ADDR_CODE + 8'd8, 0, "CODE[2] after a register reset");
      fork
        axil_write(ADDR_CODE + 8'd12, 32'h3333, 4'hf, response, completed, 1);
        begin
          logic [1:0] read_response;
          bit read_completed;
          axil_read(ADDR_CODE + 8'd16, data, read_response, read_completed);
        end
        begin
          axil_step();
          axil_step();
          register_reset();
        end
      join
      drive.s_axil_awvalid = 1;
      drive.s_axil_awaddr = ADDR_CODE;
      drive.s_axil_wvalid = 1;
      drive.s_axil_wdata = 32'hffff;
      drive.s_axil_wstrb = 4'hf;
      drive.s_axil_arvalid = 1;
      drive.s_axil_araddr = ADDR_ID;
      register_reset();
      drive.s_axil_awvalid = 0;
      drive.s_axil_wvalid = 0;
      drive.s_axil_arvalid = 0;
      axil_write(ADDR_CODE + 8'd4, 32'h0001, 4'hf, response, completed, 1);
      if (!completed || response !== OKAY) fail("write in the first cycle after a register reset did not complete");
      else model.write_code(1, 32'h0001, 4'hf);
      check_register(ADDR_CODE, 0, "CODE[0] after a request in the first reset cycle");
      check_register(ADDR_CODE + 8'd4, 32'h0001, "CODE[1]");
      release_starts();
      wait_idle();
      program_codes();

      // both resets together, at their minimum length, from the middle of traffic
      push_cycle(2, 24);
      push_cycle(2, 24);
      push_cycle(2, 24);
      wait_until_accumulating(1, 5);
      next_cycle($urandom_range(400));
      wait_axil_drive_point();
      fork
        axil_read(ADDR_STATUS, data, response, completed);
        both_resets();
      join
      program_codes();
      wait_idle();
      check_counters();

      // Resets in each clk cycle of a register read of a core counter, from four cycles before the
      // request on. A core reset first puts the ingress back to seeking, where lone local beats
      // are dropped and counted.
      core_reset();
      for (int offset = -4; offset < 6; offset++) begin
        make_drops(3, drops_before);
        fork
          begin
            next_cycle(4);
            axil_read(ADDR_LOCAL_DROPS, data, response, completed, 1);
          end
          begin
            next_cycle(4 + offset);
            core_reset();
          end
        join
        // the read returns the reset value once its AR edge ends the third cycle of the reset
        note($sformatf("core reset at %0d cycles from a LOC_DROPS read: read %0d (before %0d), AR edge %0d, reset edge %0d",
                       offset, data, drops_before, last_ar_edge, core_reset_first_edge));
        if (!completed || response !== OKAY) fail($sformatf("counter read cut by a core reset at offset %0d", offset));
        else if (data !== (last_ar_edge >= core_reset_first_edge + 2 ? 0 : drops_before))
          fail($sformatf("LOC_DROPS read %0d with its AR edge %0d cycles after the first reset edge, before %0d", data,
                         last_ar_edge - core_reset_first_edge, drops_before));
        check_register(ADDR_LOCAL_DROPS, 0, "LOC_DROPS after a core reset");
      end
      for (int offset = 0; offset < 3; offset++) begin
        make_drops(2 + offset, drops_before);
        fork
          axil_read(ADDR_LOCAL_DROPS, data, response, completed, 1);
          begin
            repeat (offset) axil_step();
            register_reset();
          end
        join
        note($sformatf("register reset %0d cycles into a LOC_DROPS read: %s", 2 * offset,
                       completed ? $sformatf("read %0d", data) : "dropped"));
        if (completed && data !== drops_before)
          fail($sformatf("LOC_DROPS read %0d with a register reset at offset %0d, expected %0d", data, offset,
                         drops_before));
        check_register(ADDR_LOCAL_DROPS, drops_before, "LOC_DROPS after a register reset");
      end

      // resets in each clk cycle of a clear command
      for (int offset = -4; offset < 6; offset++) begin
        make_drops(3, drops_before);
        fork
          begin
            next_cycle(4);
            axil_write(ADDR_CLEAR, 32'h1, 4'hf, response, completed, 1);
          end
          begin
            next_cycle(4 + offset);
            core_reset();
          end
        join
        if (!completed || response !== OKAY) fail($sformatf("clear cut by a core reset at offset %0d", offset));
        make_drops(2, drops_before);
        check_register(ADDR_LOCAL_DROPS, 2, "LOC_DROPS counting after a clear and a core reset");
      end
      for (int offset = 0; offset < 3; offset++) begin
        make_drops(3, drops_before);
        fork
          axil_write(ADDR_CLEAR, 32'h1, 4'hf, response, completed, 1);
          begin
            repeat (offset) axil_step();
            register_reset();
          end
        join
        // the clear acts only if its BVALID edge came before the reset's first edge
        reg_read(ADDR_LOCAL_DROPS, data);
        begin
          string outcome = "not reached";
          if (completed) outcome = "taken";
          else if (b_seen_at_reset) outcome = "valid at the reset";
          note($sformatf("register reset %0d cycles into a clear: B %s, LOC_DROPS %0d (before %0d)", 2 * offset,
                         outcome, data, drops_before));
        end
        if (data !== (completed || b_seen_at_reset ? 0 : drops_before))
          fail($sformatf("LOC_DROPS read %0d after a clear and a register reset at offset %0d", data, offset));
        if (completed || b_seen_at_reset) model.clear_counters();
        make_drops(2, drops_before);
        check_counters();
      end

      // a whole code cycle afterwards
      if (resets_with_beat_presented == 0) fail("no core reset began with a beat presented");
      program_codes();
      push_sync_pulse();
      push_cycle(2, 24);
      push_cycle(2, 24, 1);
      push_cycle(2, 24);
      wait_idle();
      check_counters();
    endtask

  endclass

endpackage
