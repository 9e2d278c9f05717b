// Runs added for stepping B0, and the reference with B0's pairing limits
`timescale 1ns / 1ps
package lpc_b0_tb_pkg;
  import lpc_reference_pkg::*;
  import lpc_tb_ports_pkg::*;
  import lpc_tb_pkg::*;

  typedef struct {
    longint cycle;
    int     site;
    int     drops[2];
    int     owed;
  } timeout_record_t;

  // B0's ingress adds two limits to the pairing rules of the released reference. A lone local marker
  // beat is dropped after 160 cycles, in ALIGNED, and in SEEK too when it also carries TUSER[0] (a
  // pulse of one sample). After a start-beat timeout the drops of the timed-out site do not count
  // toward the other site's start-beat wait while it still owes drops, and a start beat of its own
  // is dropped as at the wait limit once it owes 16 or more. It owes 16 at the timeout, one more for
  // each later drop of the other site and one less for each of its own plain drops, up to 255, and
  // owes nothing after a pair or a core reset. A later timeout of its own start beat leaves the count
  // as it is. The reference's ingress functions are not virtual, so the bench calls after_cycle once
  // its monitors have fed the cycle, and the two rules act there as the events that they give.
  class lpc_b0_reference extends lpc_reference;
    localparam int MARKER_WAIT_LIMIT = 160;
    localparam int SKIP_OWED_MAX = 255;

    longint marker_accepted = -1;
    int     skip_owed = 0;
    int     skip_site = LOCAL;
    int     held[2];
    int     starts_held[2];
    int     pairs_seen = 0;
    int     marker_timeouts = 0;
    timeout_record_t timeouts[$];
    string  fault = "";

    function new(bit ready_honoured);
      super.new(ready_honoured);
      forget();
    endfunction

    function void forget();
      marker_accepted = -1;
      skip_owed = 0;
      for (int site = 0; site < 2; site++) begin
        held[site] = slot[site].size();
        starts_held[site] = starts_in_slot(site);
      end
      pairs_seen = pairs.size();
    endfunction

    function int starts_in_slot(int site);
      int count = 0;
      foreach (slot[site][i]) count += int'(is_start(slot[site][i]));
      return count;
    endfunction

    function string site_text(int site);
      string text = "remote";
      if (site == LOCAL) text = "local";
      return text;
    endfunction

    function bit marker_alone();
      if (slot[LOCAL].size() != 1 || slot[REMOTE].size() != 0 || !is_end(slot[LOCAL][0])) return 0;
      return aligned || is_start(slot[LOCAL][0]);
    endfunction

    function void after_cycle(longint cycle, bit in_reset, bit taken[2], logic [2:0] user[2]);
      int start_pairs = 0;
      int new_pairs = pairs.size() - pairs_seen;
      int dropped[2];
      int owed_before = skip_owed;
      int site_before = skip_site;
      bit timeout_now = 0;
      bit timed_out_here[2] = '{0, 0};
      if (in_reset) begin
        forget();
        return;
      end

      // beats dropped in this cycle
      // The design takes a beat only into an empty slot, so a site drops at most one beat per cycle.
      // A second beat held here means that the design let go of a beat that the reference still
      // holds, and the drop counts below would be wrong.
      for (int site = 0; site < 2; site++) begin
        dropped[site] = held[site] + int'(taken[site]) - slot[site].size() - new_pairs;
        if (slot[site].size() > 1 && held[site] < 2)
          fault = $sformatf("the reference holds two %s beats, more than the slot", site_text(site));
      end

      // start beats dropped at the wait limit
      // A start beat leaves its slot only in a start pair or at the wait limit, and the design takes
      // at most one beat per site and cycle, so no wait can reach the limit between two calls.
      for (int i = pairs_seen; i < pairs.size(); i++) start_pairs += int'(pairs[i].n == 0);
      for (int site = 0; site < 2; site++) begin
        bit start_taken = taken[site] && user[site][0];
        int timed_out = starts_held[site] + int'(start_taken) - starts_in_slot(site) - start_pairs;
        if (timed_out > 0) begin
          if (owed_before > 0 && site_before != site)
            fault = $sformatf("the reference timed out a %s start beat on drops of a skipped pulse", site_text(site));
          timed_out_here[site] = 1;
          if (owed_before == 0 || site_before != site) begin
            skip_site = site;
            skip_owed = START_TIMEOUT;
            timeout_now = 1;
          end
        end
      end

      // drops still owed by the timed-out site
      // The start beat times out here in the call of the other site's sixteenth drop, a cycle ahead
      // of the design. A first timeout sets 16 without that drop, as the design does a cycle later.
      // At a later timeout of the same site the design has counted that drop in the cycle before,
      // so it is counted here, and the timed-out beat itself is no plain drop.
      if (!timeout_now && skip_owed > 0) begin
        int other = 1 - skip_site;
        int own = dropped[skip_site] - int'(timed_out_here[skip_site]);
        if (dropped[other] > own && skip_owed < SKIP_OWED_MAX) skip_owed++;
        else if (own > dropped[other]) skip_owed--;
      end
      if (new_pairs > 0) skip_owed = 0;

      // start beat of the site that is behind
      // One taken at a count of 16 or more goes two edges after it is taken, which is the next call
      // here, and one that waits goes in the call in which the count reaches 16. Two start beats in
      // their slots pair first, which the released reference has already done.
      if (skip_owed >= START_TIMEOUT && starts_held[skip_site] > 0 && starts_in_slot(skip_site) > 0) begin
        now = cycle;
        skip_pulse();
        drop(skip_site);
        dropped[skip_site]++;
        timed_out_here[skip_site] = 1;
      end

      for (int site = 0; site < 2; site++) begin
        if (timed_out_here[site]) begin
          timeout_record_t record;
          record.cycle = cycle;
          record.site = site;
          record.drops[LOCAL] = drops[LOCAL];
          record.drops[REMOTE] = drops[REMOTE];
          record.owed = skip_owed;
          timeouts.push_back(record);
        end
      end
      if (owed_before > 0) begin
        int waiting = 1 - site_before;
        waits[waiting] = waits[waiting] > dropped[site_before] ? waits[waiting] - dropped[site_before] : 0;
      end

      // lone local marker beat at its wait limit
      // This runs after the cycle's beats are taken, so a partner taken 160 edges after the marker
      // beat has already paired with it here.
      if (taken[LOCAL] && user[LOCAL][1]) marker_accepted = cycle;
      if (!marker_alone()) marker_accepted = -1;
      if (marker_accepted >= 0 && cycle - marker_accepted >= MARKER_WAIT_LIMIT) begin
        int dumps = pending.size();
        now = cycle;
        aligned = 0;
        drop(LOCAL);
        if (pending.size() > dumps) pending[pending.size() - 1].trigger = marker_accepted;
        marker_timeouts++;
        marker_accepted = -1;
      end

      for (int site = 0; site < 2; site++) begin
        held[site] = slot[site].size();
        starts_held[site] = starts_in_slot(site);
      end
      pairs_seen = pairs.size();
    endfunction
  endclass

  class lpc_b0_bench extends lpc_bench;

    localparam longint SAMPLE_PERIOD = 160;
    localparam longint BLANKING = 1272;
    localparam int MARKER_DUMP_BOUND = 1198;
    localparam int TAG_PULSE = 1000;

    lpc_b0_reference mended;

    // pulse and sample of each beat that a case sends, by site and data, and of each pair's beats
    int     beat_tags[2][bit [31:0]];
    bit     tag_pairs = 0;
    int     paired_tags[2][$];
    int     expected_tags[2][$];
    bit     marker_drop_edge_seen[2] = '{0, 0};
    bit     behind_drop_edge_seen[2] = '{0, 0};

    // start beats of the site that is behind, taken while it is behind, and the highest count
    timeout_record_t behind_arrivals[$];
    int     behind_peak = 0;

    function new(real period_ns, string test_name);
      super.new(period_ns, test_name);
      mended = new(ready_honoured);
      model = mended;
    endfunction

    // The top calls this through a handle of this class, so B0's pairing limits follow the
    // released monitors in every sampled cycle.
    function void on_negedge(lpc_inputs_t applied_now, lpc_outputs_t outputs_now);
      logic [2:0] user[2];
      int pairs_before = model.pairs.size();
      super.on_negedge(applied_now, outputs_now);
      user[LOCAL] = applied.s_loc_tuser;
      user[REMOTE] = applied.s_rem_tuser;
      mended.after_cycle(cycle, !applied.rst_n, source_taken, user);
      if (mended.fault != "") begin
        fail(mended.fault);
        mended.fault = "";
      end
      if (tag_pairs) record_pairs(pairs_before);
      watch_behind_site();
    endfunction

    function void watch_behind_site();
      int site = mended.skip_site;
      if (mended.skip_owed > behind_peak) behind_peak = mended.skip_owed;
      if (mended.skip_owed > 0 && applied.rst_n && source_taken[site]
          && (site == LOCAL ? applied.s_loc_tuser[0] : applied.s_rem_tuser[0])) begin
        timeout_record_t record;
        record.cycle = cycle;
        record.site = site;
        record.drops[LOCAL] = model.drops[LOCAL];
        record.drops[REMOTE] = model.drops[REMOTE];
        record.owed = mended.skip_owed;
        behind_arrivals.push_back(record);
      end
    endfunction

    // beat tags

    // The reference keeps no beats of its pairs, but the newest pair's samples are at the head of
    // its history. Two pairs in one cycle cannot be told apart there, and get tag -2.
    function void record_pairs(int pairs_before);
      for (int i = pairs_before; i < model.pairs.size(); i++) begin
        for (int site = 0; site < 2; site++) begin
          bit [31:0] data = {model.history_imag[site][0][15:0], model.history_real[site][0][15:0]};
          int tag = -2;
          if (model.pairs.size() == pairs_before + 1) tag = beat_tags[site].exists(data) ? beat_tags[site][data] : -1;
          paired_tags[site].push_back(tag);
        end
      end
    endfunction

    function void start_tags();
      for (int site = 0; site < 2; site++) begin
        beat_tags[site].delete();
        paired_tags[site].delete();
        expected_tags[site].delete();
      end
      tag_pairs = 1;
    endfunction

    function logic [31:0] tagged_sample(int site, int pulse, int sample);
      logic [31:0] data;
      do data = random_sample(); while (beat_tags[site].exists(data));
      beat_tags[site][data] = TAG_PULSE * pulse + sample;
      return data;
    endfunction

    function string tag_text(int tag);
      string text = "one of two pairs in a cycle";
      if (tag == -1) text = "a beat of no case pulse";
      if (tag >= 0) text = $sformatf("pulse %0d sample %0d", tag / TAG_PULSE, tag % TAG_PULSE);
      return text;
    endfunction

    // Pulse `pulse` of a case at both sites, as push_pulse sends one but with tagged samples. The
    // start beat of site `lost` never arrives.
    function void push_tagged_pulse(int pulse, int samples, bit end_of_cycle, longint period = 0, int lost = -1);
      for (int i = 0; i < samples; i++) begin
        logic [2:0] user = {1'b0, end_of_cycle && i == samples - 1, i == 0};
        longint at = period > 0 ? pace_time + i * period : 0;
        for (int site = 0; site < 2; site++) begin
          logic [31:0] data = tagged_sample(site, pulse, i);
          if (i != 0 || site != lost) push(site, user, data, at);
        end
      end
      if (period > 0) pace_time += samples * period;
    endfunction

    function void expect_pair(int local_tag, int remote_tag);
      expected_tags[LOCAL].push_back(local_tag);
      expected_tags[REMOTE].push_back(remote_tag);
    endfunction

    function void expect_whole(int pulse, int samples);
      for (int i = 0; i < samples; i++) expect_pair(TAG_PULSE * pulse + i, TAG_PULSE * pulse + i);
    endfunction

    // every pair of the case against the list that the rules give, in order
    function void check_pairs(string name);
      int count = paired_tags[LOCAL].size();
      tag_pairs = 0;
      if (count != expected_tags[LOCAL].size())
        fail($sformatf("case %s: the reference formed %0d pairs, expected %0d", name, count, expected_tags[LOCAL].size()));
      if (expected_tags[LOCAL].size() < count) count = expected_tags[LOCAL].size();
      for (int i = 0; i < count; i++) begin
        if (paired_tags[LOCAL][i] != expected_tags[LOCAL][i] || paired_tags[REMOTE][i] != expected_tags[REMOTE][i]) begin
          fail($sformatf("case %s: pair %0d joins local %s and remote %s, expected local %s and remote %s", name, i,
                         tag_text(paired_tags[LOCAL][i]), tag_text(paired_tags[REMOTE][i]),
                         tag_text(expected_tags[LOCAL][i]), tag_text(expected_tags[REMOTE][i])));
          return;
        end
      end
    endfunction

    task run_b0();
      note($sformatf("run %s", test_name));
      case (test_name)
        "remote_reset": run_remote_reset();
        "saturation": run_saturation();
        "lost_remote_marker": run_lost_remote_marker();
        "backlog_lost_start": run_backlog_lost_start();
        "paced_lost_starts": run_paced_lost_starts();
        "lost_one_sample_marker": run_lost_one_sample_marker();
        "backlog_lost_twice": run_backlog_lost_twice();
        "mixed_lost_twice": run_mixed_lost_twice();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

    // The remote stream runs 20 cycles ahead at about the sample rate, and a core reset comes in
    // the cycle after the remote beat `beat` of a code cycle is taken, while it waits in its slot
    // for the local partner. The slot's data register is clock-gated and keeps that beat through
    // the reset, so only the cleared occupancy flag keeps it from pairing afterwards. A kept beat
    // would be dropped or paired where the reference has none, which the drop counters show.
    task reset_with_remote_waiting(int beat);
      longint target = handshakes[REMOTE] + beat + 1;
      pace_time = cycle + 20;
      push_cycle(3, 24, 0, 170, -20);
      push_cycle(2, 24, 0, 170, -20);
      wait_handshakes(REMOTE, target);
      if (handshakes[LOCAL] != handshakes[REMOTE] - 1)
        fail($sformatf("the local beat did not lag at the reset (%0d local, %0d remote handshakes)",
                       handshakes[LOCAL], handshakes[REMOTE]));
      core_reset();
      wait_idle(60000);
    endtask

    task run_remote_reset();
      watchdog_cycles = 200000;
      start_up();
      program_codes();
      push_sync_pulse();
      push_cycle(2, 24);
      wait_idle();
      expect_dumps(1, "before the resets");

      // a mid-pulse beat waits
      reset_with_remote_waiting(10);
      expect_dumps(2, "after a reset with a remote mid-pulse beat waiting");
      check_counters();

      // the pulse-start beat of pulse 1 waits
      reset_with_remote_waiting(24);
      expect_dumps(3, "after a reset with a remote start beat waiting");
      check_counters();
    endtask

    // Each round is a start pair that disagrees on TUSER[1], which leaves the ingress seeking, and
    // one non-start beat of each site, which it drops. 65,540 rounds take LOC_DROPS, REM_DROPS and
    // MISMATCHES past 0xFFFF, where they must stay until a clear.
    task run_saturation();
      watchdog_cycles = 800000;
      start_up();
      program_codes();
      for (int round = 0; round < 65540; round++) begin
        push(LOCAL, 3'b001, random_sample());
        push(REMOTE, 3'b011, random_sample());
        push(LOCAL, 3'b000, random_sample());
        push(REMOTE, 3'b000, random_sample());
      end
      wait_idle(700000);
      if (model.mismatches != 16'hffff || model.drops[LOCAL] != 16'hffff || model.drops[REMOTE] != 16'hffff)
        fail($sformatf("the reference counted %0d mismatches and %0d/%0d drops, not all saturated", model.mismatches,
                       model.drops[LOCAL], model.drops[REMOTE]));
      check_counters();

      // a clear restarts all three, and a code cycle after it is checked
      reg_write(ADDR_CLEAR, 32'h1);
      model.clear_counters();
      check_counters();
      push_sync_pulse();
      push_cycle(2, 24);
      wait_idle();
      expect_dumps(1, "after the counters saturated");
      check_counters();
    endtask

    // One code cycle of a 30-sample and an 80-sample pulse at the sample rate, the blanking, and a
    // code cycle of two 24-sample pulses. The remote beat that carries the marker is taken
    // `partner_delay` edges after the local marker beat (0 leaves it in the stream, -1 loses it),
    // and `remote_lag` delays the whole remote stream. A partner taken more than 160 edges after
    // the local marker beat must find it dropped, in which case the dump has no marker products
    // and its last beat must go within 1,198 cycles of the local beat.
    task marker_case(string name, longint partner_delay, longint remote_lag);
      int first_dump = dumps_checked;
      int local_drops = model.drops[LOCAL];
      int remote_drops = model.drops[REMOTE];
      int mismatches_before = model.mismatches;
      int codes_before = model.pulse_codes.size();
      int pairs_before = model.pairs.size();
      bit dropped = partner_delay < 0 || partner_delay > 160;
      longint local_target;
      longint remote_target;
      longint marker_edge;
      longint partner_edge = -1;
      longint dump_edge;
      int marker_pairs;
      string partner_text = "lost";
      source_beat_t partner;
      pair_record_t next_start;
      int next_index;

      pace_time = cycle + 20;
      push_pulse(30, 0, 0, SAMPLE_PERIOD, remote_lag);
      push_pulse(80, 1, 0, SAMPLE_PERIOD, remote_lag);
      local_target = handshakes[LOCAL] + source_queue[LOCAL].size();
      remote_target = handshakes[REMOTE] + source_queue[REMOTE].size();
      if (partner_delay != 0) partner = source_queue[REMOTE].pop_back();

      // The partner goes out once the local marker beat is taken, timed so that it is taken
      // `partner_delay` edges later if TREADY is high.
      wait_handshakes(LOCAL, local_target);
      marker_edge = last_handshake_edge[LOCAL];
      marker_pairs = model.pairs.size() - pairs_before;
      if (partner_delay > 0) push(REMOTE, partner.beat.user, partner.beat.data, marker_edge + partner_delay - 1);
      pace_time += BLANKING;
      push_cycle(2, 24, 0, SAMPLE_PERIOD, remote_lag);
      if (partner_delay >= 0) begin
        wait_handshakes(REMOTE, remote_target);
        partner_edge = last_handshake_edge[REMOTE];
      end
      wait_idle(60000);

      if (dumps_checked != first_dump + 2) begin
        fail($sformatf("case %s: %0d dumps, expected 2", name, dumps_checked - first_dump));
        return;
      end
      dump_edge = dump_done_edges[first_dump];
      next_index = pairs_before + marker_pairs + (dropped ? 0 : 1);
      next_start = model.pairs[next_index];
      if (partner_edge >= 0) partner_text = $sformatf("taken %0d edges later", partner_edge - marker_edge);
      note($sformatf("case %s: local marker beat taken at edge %0d after %0d pairs, its partner %s, dump over %0d and next start pair %0d cycles after it",
                     name, marker_edge, marker_pairs, partner_text, dump_edge - marker_edge,
                     next_start.accepted + 1 - marker_edge));
      $display("FIGURE dump_cycles_%s %0d", name, dump_edge - marker_edge);

      if (marker_pairs != 109) fail($sformatf("case %s: %0d pairs before the local marker beat, expected 109", name, marker_pairs));
      if (dropped) begin
        if (dump_end_indices[first_dump] != -1)
          fail($sformatf("case %s: the dump had its marker pair at n = %0d, expected the local marker beat dropped", name,
                         dump_end_indices[first_dump]));
        if (dump_edge - marker_edge > MARKER_DUMP_BOUND)
          fail($sformatf("case %s: the dump ended %0d cycles after the local marker beat, over %0d", name,
                         dump_edge - marker_edge, MARKER_DUMP_BOUND));
        if (partner_edge >= 0 && partner_edge <= dump_edge)
          fail($sformatf("case %s: the late remote marker beat was taken at edge %0d, before the dump ended at edge %0d",
                         name, partner_edge, dump_edge));
      end else begin
        if (dump_end_indices[first_dump] != 79)
          fail($sformatf("case %s: the dump had its marker pair at n = %0d, expected 79", name, dump_end_indices[first_dump]));
        if (partner_edge - marker_edge > 160)
          fail($sformatf("case %s: the remote marker beat paired %0d edges after the local one", name,
                         partner_edge - marker_edge));
        if (partner_delay > 0 && partner_edge != marker_edge + partner_delay)
          fail($sformatf("case %s: the remote marker beat was taken %0d edges after the local one, not %0d", name,
                         partner_edge - marker_edge, partner_delay));
      end
      if (next_start.n != 0 || next_start.accepted < dump_edge)
        fail($sformatf("case %s: the next code cycle did not open with a start pair after the dump", name));
      if (dump_end_indices[first_dump + 1] != 23)
        fail($sformatf("case %s: the next dump had its marker pair at n = %0d, expected 23", name,
                       dump_end_indices[first_dump + 1]));

      // counters as the rules give them: the dropped marker beat, then the late partner dropped in SEEK
      if (model.drops[LOCAL] - local_drops != int'(dropped)
          || model.drops[REMOTE] - remote_drops != int'(partner_delay > 160)
          || model.mismatches != mismatches_before)
        fail($sformatf("case %s: the reference counted %0d local and %0d remote drops and %0d mismatches, expected %0d, %0d and 0",
                       name, model.drops[LOCAL] - local_drops, model.drops[REMOTE] - remote_drops,
                       model.mismatches - mismatches_before, int'(dropped), int'(partner_delay > 160)));
      if (codes_taken(codes_before) != " 0 1 0 1")
        fail($sformatf("case %s: the reference decoded the pulses with codes%s, expected 0 1 0 1", name,
                       codes_taken(codes_before)));
      check_counters();
      note($sformatf("case %s: LOC_DROPS %0d, REM_DROPS %0d, MISMATCHES %0d", name, model.drops[LOCAL],
                     model.drops[REMOTE], model.mismatches));
    endtask

    // Sources at the sample rate, as the stations send, with the transmitter's blanking between
    // code cycles.
    task run_lost_remote_marker();
      watchdog_cycles = 300000;
      start_up();
      program_codes();
      push_sync_pulse();
      wait_idle();
      marker_case("lost", -1, 0);
      marker_case("late", 300, 0);
      marker_case("lagging", 0, 100);
      marker_case("at_limit", 160, 0);
      marker_case("past_limit", 161, 0);
      if (mended.marker_timeouts != 3)
        fail($sformatf("the reference dropped %0d lone local marker beats, expected 3", mended.marker_timeouts));
    endtask

    // Both sources hold TVALID high with every beat queued. The start beat of pulse 1 is lost at
    // site `lost`, so the other site's start beat times out on 16 drops and that site drops the rest
    // of pulse 1 while the start beat of pulse 2 waits at site `lost`. Pulse 1 keeps code 1, and
    // pulses 2 and 3 pair with codes 2 and 3. A code cycle of three pulses waits behind it.
    task lost_start_case(int lost);
      int other = 1 - lost;
      int first_dump = dumps_checked;
      int drops[2];
      int mismatches_before = model.mismatches;
      int codes_before = model.pulse_codes.size();
      int pairs_before = model.pairs.size();
      drops[LOCAL] = model.drops[LOCAL];
      drops[REMOTE] = model.drops[REMOTE];

      push_cycle(4, 40);
      source_queue[lost].delete(source_queue[lost].size() - 120);
      push_cycle(3, 40);
      wait_idle();
      if (dumps_checked != first_dump + 2) begin
        fail($sformatf("%0d dumps after a lost %s start beat, expected 2", dumps_checked - first_dump, site_name(lost)));
        return;
      end
      if (dump_end_indices[first_dump] != 39 || dump_end_indices[first_dump + 1] != 39)
        fail($sformatf("the dumps had their marker pairs at n = %0d and %0d, expected 39 and 39",
                       dump_end_indices[first_dump], dump_end_indices[first_dump + 1]));
      if (codes_taken(codes_before) != " 0 2 3 0 1 2")
        fail($sformatf("the reference decoded the pulses with codes%s, expected 0 2 3 0 1 2", codes_taken(codes_before)));
      if (model.pairs.size() - pairs_before != 240)
        fail($sformatf("the reference paired %0d beats, expected 240", model.pairs.size() - pairs_before));

      // the timed-out start beat and the rest of its pulse, and the 39 beats of the pulse without a start
      if (model.drops[other] - drops[other] != 40 || model.drops[lost] - drops[lost] != 39
          || model.mismatches != mismatches_before)
        fail($sformatf("the reference counted %0d %s and %0d %s drops and %0d mismatches, expected 40, 39 and 0",
                       model.drops[other] - drops[other], site_name(other), model.drops[lost] - drops[lost],
                       site_name(lost), model.mismatches - mismatches_before));
      check_counters();
      note($sformatf("%s start beat lost: LOC_DROPS %0d, REM_DROPS %0d, MISMATCHES %0d", site_name(lost),
                     model.drops[LOCAL], model.drops[REMOTE], model.mismatches));
    endtask

    // The start beat of pulse 1 at site `first` and the start beat of pulse 2 at site `second` are
    // lost. The other site's start beat of pulse 1 times out on 16 drops at site `first`, and the
    // drops of the rest of pulse 1 at the timed-out site do not count toward the wait of a start beat
    // at site `first`. With the two start beats of pulse 2 lost at different sites, the start beat of
    // pulse 2 at site `first` times out on 16 drops of pulse 2 at the other site. With both lost at
    // site `first`, the other site's start beat of pulse 2 waits out 16 drops at site `first` when
    // the sources run at the sample rate, because the timed-out site has caught up by then. With
    // backlogged sources it is still 16 behind when that start beat comes, so the beat is dropped as
    // at the wait limit and the count runs on from that of pulse 1. Either way the sites pair again
    // at pulse 3 with code 3. With `period` at 0 both sources hold TVALID high with every beat
    // queued, otherwise each site offers a beat every `period` cycles and holds it while TREADY is
    // low. A code cycle of three pulses follows.
    task double_lost_start_case(string name, longint period, int first, int second);
      int other = 1 - first;
      int first_dump = dumps_checked;
      int first_timeout = mended.timeouts.size();
      int drops[2];
      int mismatches_before = model.mismatches;
      int codes_before = model.pulse_codes.size();
      int pairs_before = model.pairs.size();
      int queued[2];
      longint pulse_time = 0;
      longint restart;
      timeout_record_t skips[2];
      int gap[2];
      int total[2];
      int owed[2];
      drops[LOCAL] = model.drops[LOCAL];
      drops[REMOTE] = model.drops[REMOTE];
      queued[LOCAL] = source_queue[LOCAL].size();
      queued[REMOTE] = source_queue[REMOTE].size();

      // drops between the timeouts, drops in all and the owed count after each timeout
      // With both start beats of pulse 2 lost at site `first` and backlogged sources, the two sites
      // drop in the same cycles after the first timeout, one beat every second cycle each. When the
      // timed-out site has dropped the 39 beats left of pulse 1 and takes its start beat of pulse 2,
      // site `first` has dropped the 23 left of pulse 1 and 16 of pulse 2, so the count is
      // 16 + 39 - 39 = 16 and that start beat goes two edges later, as at the wait limit. The drop
      // that site `first` makes at the edge of that take runs the count on to 17, and neither site
      // drops again before the timeout. Site `first` therefore drops 23 + 17 = 40 beats between the
      // timeouts, the other site 39 + 1, and 17 are owed. At the sample rate the timed-out site
      // drains its backlog and catches up within pulse 1, so its start beat of pulse 2 waits out 16
      // drops of site `first` as a first timeout does.
      if (second != first) begin
        gap[other] = 55;
        gap[first] = 24;
        total = '{79, 79};
        owed = '{16, 16};
      end else begin
        gap[other] = 40;
        gap[first] = period > 0 ? 39 : 40;
        total[other] = 80;
        total[first] = 78;
        owed = '{16, period > 0 ? 16 : 17};
      end

      if (period > 0) pace_time = cycle + 20;
      pulse_time = pace_time;
      push_cycle(4, 40, 0, period);
      source_queue[first].delete(queued[first] + 40);
      if (second != first) source_queue[second].delete(queued[second] + 80);
      else source_queue[second].delete(queued[second] + 79);
      if (period > 0) pace_time += BLANKING;
      push_cycle(3, 40, 0, period);
      if (second == first && period == 0) begin
        fork
          read_behind_start_drop(name);
          wait_idle();
        join
      end else begin
        wait_idle();
      end

      if (dumps_checked != first_dump + 2) begin
        fail($sformatf("case %s: %0d dumps after two lost start beats, expected 2", name, dumps_checked - first_dump));
        return;
      end
      if (dump_end_indices[first_dump] != 39 || dump_end_indices[first_dump + 1] != 39)
        fail($sformatf("case %s: the dumps had their marker pairs at n = %0d and %0d, expected 39 and 39", name,
                       dump_end_indices[first_dump], dump_end_indices[first_dump + 1]));
      if (codes_taken(codes_before) != " 0 3 0 1 2")
        fail($sformatf("case %s: the reference decoded the pulses with codes%s, expected 0 3 0 1 2", name,
                       codes_taken(codes_before)));
      if (model.pairs.size() - pairs_before != 200) begin
        fail($sformatf("case %s: the reference paired %0d beats, expected 200", name, model.pairs.size() - pairs_before));
        return;
      end
      restart = model.pairs[pairs_before + 40].accepted;
      if (model.pairs[pairs_before + 40].n != 0)
        fail($sformatf("case %s: pair 40 is at n = %0d, expected the start pair of pulse 3", name,
                       model.pairs[pairs_before + 40].n));
      if (period > 0 && restart - (pulse_time + 120 * period) >= period)
        fail($sformatf("case %s: the start pair of pulse 3 was accepted %0d cycles after its beats were due", name,
                       restart - (pulse_time + 120 * period)));

      // the two timeouts, at the sites other than `first` and `second`
      if (mended.timeouts.size() - first_timeout != 2) begin
        fail($sformatf("case %s: %0d start beats timed out, expected 2", name, mended.timeouts.size() - first_timeout));
        return;
      end
      skips[0] = mended.timeouts[first_timeout];
      skips[1] = mended.timeouts[first_timeout + 1];
      if (skips[0].site != other || skips[1].site != 1 - second)
        fail($sformatf("case %s: the %s and then the %s start beat timed out, expected %s and %s", name,
                       site_name(skips[0].site), site_name(skips[1].site), site_name(other), site_name(1 - second)));
      if (skips[0].drops[other] - drops[other] != 1 || skips[0].drops[first] - drops[first] != 16)
        fail($sformatf("case %s: the first timeout came at %0d %s and %0d %s drops, expected 1 and 16", name,
                       skips[0].drops[other] - drops[other], site_name(other), skips[0].drops[first] - drops[first],
                       site_name(first)));
      if (skips[1].drops[LOCAL] - skips[0].drops[LOCAL] != gap[LOCAL]
          || skips[1].drops[REMOTE] - skips[0].drops[REMOTE] != gap[REMOTE])
        fail($sformatf("case %s: the second timeout came %0d local and %0d remote drops after the first, expected %0d and %0d",
                       name, skips[1].drops[LOCAL] - skips[0].drops[LOCAL], skips[1].drops[REMOTE] - skips[0].drops[REMOTE],
                       gap[LOCAL], gap[REMOTE]));
      if (skips[0].owed != owed[0] || skips[1].owed != owed[1])
        fail($sformatf("case %s: the reference owed %0d and %0d after the timeouts, expected %0d and %0d", name,
                       skips[0].owed, skips[1].owed, owed[0], owed[1]));

      // both skipped pulses whole at their timed-out sites, less the lost start beats at the other
      if (model.drops[LOCAL] - drops[LOCAL] != total[LOCAL] || model.drops[REMOTE] - drops[REMOTE] != total[REMOTE]
          || model.mismatches != mismatches_before)
        fail($sformatf("case %s: the reference counted %0d local and %0d remote drops and %0d mismatches, expected %0d, %0d and 0",
                       name, model.drops[LOCAL] - drops[LOCAL], model.drops[REMOTE] - drops[REMOTE],
                       model.mismatches - mismatches_before, total[LOCAL], total[REMOTE]));
      check_counters();
      note($sformatf("case %s: timeouts at cycles %0d (%s, owing %0d) and %0d (%s, owing %0d), start pair of pulse 3 at cycle %0d, dumps over at edges %0d and %0d",
                     name, skips[0].cycle, site_name(skips[0].site), skips[0].owed, skips[1].cycle,
                     site_name(skips[1].site), skips[1].owed, restart, dump_done_edges[first_dump],
                     dump_done_edges[first_dump + 1]));
      note($sformatf("case %s: LOC_DROPS %0d, REM_DROPS %0d, MISMATCHES %0d", name, model.drops[LOCAL],
                     model.drops[REMOTE], model.mismatches));
    endtask

    task run_backlog_lost_start();
      watchdog_cycles = 300000;
      start_up();
      program_codes();
      push_sync_pulse();
      wait_idle();
      lost_start_case(REMOTE);
      lost_start_case(LOCAL);
      double_lost_start_case("backlog", 0, REMOTE, LOCAL);
      double_lost_start_case("backlog_remote_twice", 0, REMOTE, REMOTE);
      double_lost_start_case("backlog_local_first", 0, LOCAL, REMOTE);

      // Backlogged sites drop on every second cycle, the rate of the register clock, so a case started
      // one cycle later reads the drop counter on the other phase.
      next_cycle();
      double_lost_start_case("backlog_local_twice", 0, LOCAL, LOCAL);
      expect_behind_drop_edge_pinned();
    endtask

    // Sources at the sample rate with the blanking between code cycles
    task run_paced_lost_starts();
      watchdog_cycles = 200000;
      start_up();
      program_codes();
      push_sync_pulse();
      wait_idle();
      double_lost_start_case("paced", SAMPLE_PERIOD, REMOTE, LOCAL);
      double_lost_start_case("paced_remote_twice", SAMPLE_PERIOD, REMOTE, REMOTE);
      double_lost_start_case("paced_local_first", SAMPLE_PERIOD, LOCAL, REMOTE);
      double_lost_start_case("paced_local_twice", SAMPLE_PERIOD, LOCAL, LOCAL);
    endtask

    // A start beat of the site that is behind, taken at edge T at a count of 16 or more, is counted
    // at edge T + 2. A read of that site's drop counter issued at once has its AR handshake at T + 2
    // or T + 3 and must show the old count at the first and the new one at the second. No other
    // drop of that site can count in between, because its slot holds the start beat.
    task read_behind_start_drop(string name);
      longint deadline = cycle + 40000;
      int site;
      longint taken_edge;
      int count_before;
      int expected;
      logic [31:0] value;
      logic [1:0] response;
      bit completed;
      logic [2:0] user[2];
      forever begin
        next_cycle();
        user[LOCAL] = applied.s_loc_tuser;
        user[REMOTE] = applied.s_rem_tuser;
        site = mended.skip_site;
        if (mended.skip_owed >= START_TIMEOUT && source_taken[site] && user[site][0]) break;
        if (cycle > deadline) begin
          fail($sformatf("case %s: no start beat of the site that is behind came at a count of 16 or more", name));
          return;
        end
      end
      taken_edge = cycle + 1;
      count_before = model.drops[site];
      wait_axil_drive_point();
      axil_read(site == LOCAL ? ADDR_LOCAL_DROPS : ADDR_REMOTE_DROPS, value, response, completed, 1);
      if (!completed || response !== OKAY) begin
        fail($sformatf("case %s: drop counter read did not complete with OKAY", name));
        return;
      end
      if (last_ar_edge != taken_edge + 2 && last_ar_edge != taken_edge + 3) begin
        fail($sformatf("case %s: the drop counter read landed on edge %0d, not %0d or %0d", name, last_ar_edge,
                       taken_edge + 2, taken_edge + 3));
        return;
      end
      expected = count_before + int'(last_ar_edge == taken_edge + 3);
      behind_drop_edge_seen[int'(last_ar_edge - taken_edge - 2)] = 1;
      if (value !== 32'(expected))
        fail($sformatf("case %s: %s drops read %0d at edge %0d after a start beat of the site behind taken at edge %0d, expected %0d",
                       name, site_name(site), value, last_ar_edge, taken_edge, expected));
    endtask

    function void expect_behind_drop_edge_pinned();
      if (!behind_drop_edge_seen[0] || !behind_drop_edge_seen[1])
        fail($sformatf("the reads of the drop counters did not pin the edge at which a start beat of the site behind counts (T + 2 read %0d, T + 3 read %0d)",
                       behind_drop_edge_seen[0], behind_drop_edge_seen[1]));
    endfunction

    // LOC_DROPS read back four edges apart around `step_edge`, at which it must step by `step`. A
    // read returns the value of the cycle that ends with its AR handshake edge, so the step shows
    // from a read at step_edge + 1 on. Register-clock edges fall on every second core edge, so one
    // of the reads lands on step_edge or on the next edge, and the phase decides which.
    task read_drops_around(string name, longint step_edge, int count_before, int step);
      bit landed = 0;
      string reads = "";
      while (cycle < step_edge - 7) next_cycle();
      wait_axil_drive_point();
      for (int i = 0; i < 3; i++) begin
        logic [31:0] value;
        logic [1:0] response;
        bit completed;
        int expected;
        axil_read(ADDR_LOCAL_DROPS, value, response, completed, 1);
        expected = count_before + (last_ar_edge > step_edge ? step : 0);
        if (!completed || response !== OKAY) fail($sformatf("case %s: LOC_DROPS read did not complete with OKAY", name));
        else if (value !== 32'(expected))
          fail($sformatf("case %s: LOC_DROPS reads %0d with its AR handshake at edge %0d, expected %0d with %0d counted at edge %0d",
                         name, value, last_ar_edge, expected, step, step_edge));
        if (last_ar_edge == step_edge || last_ar_edge == step_edge + 1) begin
          landed = 1;
          if (step > 0) marker_drop_edge_seen[int'(last_ar_edge - step_edge)] = 1;
        end
        reads = {reads, $sformatf(" %0d at offset %0d,", value, last_ar_edge - step_edge)};
      end
      note($sformatf("case %s: LOC_DROPS read%s counted from edge %0d", name, reads, step_edge));
      if (!landed) fail($sformatf("case %s: no LOC_DROPS read landed on edge %0d or the next", name, step_edge));
    endtask

    // Sources at the sample rate. A code cycle of a 30-sample pulse, the blanking, an 80-sample pulse
    // and a one-sample last pulse, whose local beat (TUSER[0] and TUSER[1]) is taken at edge M, then
    // the blanking and two code cycles of one 20-sample pulse from M + 1,432 on. In SEEK the 80-sample
    // pulse's last remote beat carries TUSER[1], so that pair mismatches and leaves the ingress
    // seeking. The remote one-sample beat is lost (`partner_delay` -1) or taken `partner_delay`
    // edges after M, and `partner_start` says whether it carries TUSER[0].
    //
    // What the rules give:
    // * Taken by M + 160 with TUSER[0], it pairs (n = 0, code 2) and ends the code cycle.
    // * Taken by M + 160 without TUSER[0], it is dropped in SEEK, or by rule 3 in ALIGNED.
    // * Otherwise the local beat is dropped at edge M + 161, counted there, and ends the code cycle
    //   without its products. The dump ends within 1,198 cycles of M.
    // * Offered for M + 161, the remote beat is taken after the dump and waits in SEEK, so it pairs
    //   with the local start beat of the next pulse and mismatches on TUSER[1]. The remote start beat
    //   of that pulse then waits out 16 local drops and is skipped (code 1), the remote site drains
    //   its 16 queued beats and catches up, and both sites drop up to the end of the pulse, whose
    //   local marker ends that code cycle with the one pair. Local drops are the 19 beats after the
    //   start, remote drops all 20, and the code cycle after it pairs whole.
    task one_sample_case(string name, bit seek, longint partner_delay, bit partner_start, int phase);
      int first_dump = dumps_checked;
      int drops[2];
      int mismatches_before = model.mismatches;
      int codes_before = model.pulse_codes.size();
      int timeouts_before = mended.marker_timeouts;
      bit pairs = partner_delay >= 0 && partner_delay <= 160 && partner_start;
      bit dropped = !pairs;
      bit late = partner_delay > 160;
      bit remote_dropped = partner_delay >= 0 && partner_delay <= 160 && !partner_start;
      logic [31:0] local_data;
      logic [31:0] remote_data;
      longint local_target;
      longint remote_target = -1;
      longint marker_edge;
      longint partner_edge = -1;
      string partner_text = "lost";
      longint dump_edge;
      longint dump_cycles;
      int local_drops_at_marker;
      int expected_drops[2];
      int expected_ends[3];
      string expected_codes;
      drops[LOCAL] = model.drops[LOCAL];
      drops[REMOTE] = model.drops[REMOTE];
      start_tags();

      pace_time = cycle + 20;
      push_tagged_pulse(0, 30, 0, SAMPLE_PERIOD);
      pace_time += BLANKING;
      push_tagged_pulse(1, 80, 0, SAMPLE_PERIOD);
      if (seek) source_queue[REMOTE][source_queue[REMOTE].size() - 1].beat.user[1] = 1'b1;
      local_data = tagged_sample(LOCAL, 2, 0);
      remote_data = tagged_sample(REMOTE, 2, 0);
      push(LOCAL, 3'b011, local_data, pace_time, phase);
      local_target = handshakes[LOCAL] + source_queue[LOCAL].size();

      // The remote beat and the next pulses go out once the local beat is taken.
      wait_handshakes(LOCAL, local_target);
      marker_edge = last_handshake_edge[LOCAL];
      local_drops_at_marker = model.drops[LOCAL];
      if (partner_delay >= 0) begin
        push(REMOTE, {1'b0, 1'b1, partner_start}, remote_data, marker_edge + partner_delay - 1);
        remote_target = handshakes[REMOTE] + source_queue[REMOTE].size();
      end
      pace_time = marker_edge + SAMPLE_PERIOD + BLANKING - 1;
      push_tagged_pulse(3, 20, 1, SAMPLE_PERIOD);
      pace_time += BLANKING;
      push_tagged_pulse(4, 20, 1, SAMPLE_PERIOD);
      read_drops_around(name, marker_edge + SAMPLE_PERIOD + 1, local_drops_at_marker, int'(dropped));
      if (partner_delay >= 0) begin
        wait_handshakes(REMOTE, remote_target);
        partner_edge = last_handshake_edge[REMOTE];
      end
      wait_idle(60000);

      // pairs, dumps and codes as the rules give them
      expect_whole(0, 30);
      expect_whole(1, 80);
      if (pairs) expect_pair(TAG_PULSE * 2, TAG_PULSE * 2);
      if (late) expect_pair(TAG_PULSE * 3, TAG_PULSE * 2);
      else expect_whole(3, 20);
      expect_whole(4, 20);
      check_pairs(name);
      expected_ends = '{pairs ? 0 : -1, late ? -1 : 19, 19};
      expected_codes = " 0 1 0 0";
      if (pairs) expected_codes = " 0 1 2 0 0";
      if (dumps_checked != first_dump + 3) begin
        fail($sformatf("case %s: %0d dumps, expected 3", name, dumps_checked - first_dump));
        return;
      end
      for (int i = 0; i < 3; i++)
        if (dump_end_indices[first_dump + i] != expected_ends[i])
          fail($sformatf("case %s: dump %0d of the case had its marker pair at n = %0d, expected %0d", name, i,
                         dump_end_indices[first_dump + i], expected_ends[i]));
      if (codes_taken(codes_before) != expected_codes)
        fail($sformatf("case %s: the reference decoded the pulses with codes%s, expected%s", name,
                       codes_taken(codes_before), expected_codes));

      // the dump bound from M, and where the remote one-sample beat was taken
      dump_edge = dump_done_edges[first_dump];
      dump_cycles = dump_edge - marker_edge;
      $display("FIGURE dump_cycles_%s %0d", name, dump_cycles);
      if (dropped && dump_cycles > longint'(MARKER_DUMP_BOUND))
        fail($sformatf("case %s: the dump ended %0d cycles after the local one-sample beat, over %0d", name, dump_cycles,
                       MARKER_DUMP_BOUND));
      if (pairs && dump_cycles > partner_delay + longint'(MARKER_DUMP_BOUND))
        fail($sformatf("case %s: the dump ended %0d cycles after the local one-sample beat, over %0d", name, dump_cycles,
                       partner_delay + MARKER_DUMP_BOUND));
      if (partner_delay >= 0 && !late && partner_edge != marker_edge + partner_delay)
        fail($sformatf("case %s: the remote one-sample beat was taken %0d edges after the local one, not %0d", name,
                       partner_edge - marker_edge, partner_delay));
      if (late && partner_edge <= dump_edge)
        fail($sformatf("case %s: the remote one-sample beat was taken at edge %0d, before the dump ended at edge %0d", name,
                       partner_edge, dump_edge));
      if (mended.marker_timeouts - timeouts_before != int'(dropped))
        fail($sformatf("case %s: the reference dropped %0d lone local marker beats, expected %0d", name,
                       mended.marker_timeouts - timeouts_before, int'(dropped)));

      // counters
      expected_drops[LOCAL] = int'(dropped) + (late ? 19 : 0);
      expected_drops[REMOTE] = int'(remote_dropped) + (late ? 20 : 0);
      if (model.drops[LOCAL] - drops[LOCAL] != expected_drops[LOCAL]
          || model.drops[REMOTE] - drops[REMOTE] != expected_drops[REMOTE]
          || model.mismatches - mismatches_before != int'(seek) + int'(late))
        fail($sformatf("case %s: the reference counted %0d local and %0d remote drops and %0d mismatches, expected %0d, %0d and %0d",
                       name, model.drops[LOCAL] - drops[LOCAL], model.drops[REMOTE] - drops[REMOTE],
                       model.mismatches - mismatches_before, expected_drops[LOCAL], expected_drops[REMOTE],
                       int'(seek) + int'(late)));
      check_counters();
      if (partner_edge >= 0) partner_text = $sformatf("taken %0d edges later", partner_edge - marker_edge);
      note($sformatf("case %s: local one-sample beat taken at edge %0d, remote one %s, dump over %0d cycles after it",
                     name, marker_edge, partner_text, dump_cycles));
      note($sformatf("case %s: LOC_DROPS %0d, REM_DROPS %0d, MISMATCHES %0d", name, model.drops[LOCAL],
                     model.drops[REMOTE], model.mismatches));
    endtask

    // The phases alternate so that the reads of LOC_DROPS around edge M + 161 land on that edge in
    // some cases and on the next in others, which pins the edge of the count.
    task run_lost_one_sample_marker();
      watchdog_cycles = 500000;
      start_up();
      program_codes();
      push_sync_pulse();
      wait_idle();
      one_sample_case("aligned_lost", 0, -1, 1, 0);
      one_sample_case("seek_lost", 1, -1, 1, 1);
      one_sample_case("aligned_at_limit", 0, 160, 1, 1);
      one_sample_case("seek_at_limit", 1, 160, 1, 0);
      one_sample_case("seek_remote_without_start", 1, 100, 0, 0);
      one_sample_case("aligned_past_limit", 0, 161, 1, 1);
      one_sample_case("seek_past_limit", 1, 161, 1, 0);
      if (!marker_drop_edge_seen[0] || !marker_drop_edge_seen[1])
        fail($sformatf("the reads of LOC_DROPS did not pin the edge of the count (at the edge %0d, at the next %0d)",
                       marker_drop_edge_seen[0], marker_drop_edge_seen[1]));
    endtask

    // Sources backlogged. A code cycle of pulse 0 (40 samples), pulses 1 (40) and 2 (`samples`)
    // without their start beats at site `lost`, and pulses 3 and 4 (40), then a code cycle of three
    // 40-sample pulses. With `last` pulse 2 ends its code cycle, and the next one follows it.
    //
    // What the rules give, with site O the other one:
    // * The start beat of pulse 1 at O times out on 16 drops at site `lost` (pulse 1 code 1), and O
    //   is 16 behind.
    // * Both sites drop in the same cycles, one beat every second cycle each. O drops the 39 beats
    //   left of pulse 1 while site `lost` drops the 23 left of pulse 1 and 16 of pulse 2, which needs
    //   `samples` of 17 or more. O's start beat of pulse 2 then comes at a count of 16 and goes two
    //   edges later as at the wait limit (pulse 2 code 2). The drop at site `lost` at the edge of its
    //   take runs the count on to 17. So 40 drops of each site lie between the two timeouts.
    // * Site `lost` reaches its start beat of pulse 3 first. O catches up at the end of its pulse 2,
    //   whose drops do not count toward that beat's wait, and the sites pair again at pulse 3 (codes
    //   3 and 4). With `last`, the local marker beat of pulse 2, dropped at either site, ends the
    //   code cycle with pulse 0 alone, and the sites pair again at the next code cycle. With the
    //   start beats lost at the local site that marker beat must come after the second timeout,
    //   which needs `samples` of 19 or more, or the skip of pulse 2 moves the next code cycle on to
    //   code 1.
    // * Drops are 39 + (samples - 1) at site `lost` and 40 + samples at O, with no mismatch.
    task lost_twice_case(int lost, int samples, bit last);
      string name = $sformatf("%s_%0d%s", site_name(lost), samples, text_unless(!last, "_last"));
      int other = 1 - lost;
      int first_dump = dumps_checked;
      int first_timeout = mended.timeouts.size();
      int drops[2];
      int mismatches_before = model.mismatches;
      int codes_before = model.pulse_codes.size();
      int next = last ? 3 : 5;
      string expected_codes = " 0 3 4 0 1 2";
      timeout_record_t skips[2];
      drops[LOCAL] = model.drops[LOCAL];
      drops[REMOTE] = model.drops[REMOTE];
      if (last) expected_codes = " 0 0 1 2";
      start_tags();

      // Backlogged sites drop on every second cycle, the rate of the register clock, so cases of odd
      // length start a cycle later to read the drop counter on the other phase.
      if (samples % 2 == 1) next_cycle();

      push_tagged_pulse(0, 40, 0);
      push_tagged_pulse(1, 40, 0, 0, lost);
      push_tagged_pulse(2, samples, last, 0, lost);
      if (!last) begin
        push_tagged_pulse(3, 40, 0);
        push_tagged_pulse(4, 40, 1);
      end
      for (int p = next; p < next + 3; p++) push_tagged_pulse(p, 40, p == next + 2);
      fork
        read_behind_start_drop(name);
        wait_idle();
      join

      // pairs, dumps and codes
      expect_whole(0, 40);
      if (!last) begin
        expect_whole(3, 40);
        expect_whole(4, 40);
      end
      for (int p = next; p < next + 3; p++) expect_whole(p, 40);
      check_pairs(name);
      if (dumps_checked != first_dump + 2) begin
        fail($sformatf("case %s: %0d dumps, expected 2", name, dumps_checked - first_dump));
        return;
      end
      if (dump_end_indices[first_dump] != (last ? -1 : 39) || dump_end_indices[first_dump + 1] != 39)
        fail($sformatf("case %s: the dumps had their marker pairs at n = %0d and %0d, expected %0d and 39", name,
                       dump_end_indices[first_dump], dump_end_indices[first_dump + 1], last ? -1 : 39));
      if (codes_taken(codes_before) != expected_codes)
        fail($sformatf("case %s: the reference decoded the pulses with codes%s, expected%s", name,
                       codes_taken(codes_before), expected_codes));

      // the two timeouts, both at site O
      if (mended.timeouts.size() - first_timeout != 2) begin
        fail($sformatf("case %s: %0d start beats timed out, expected 2", name, mended.timeouts.size() - first_timeout));
        return;
      end
      skips[0] = mended.timeouts[first_timeout];
      skips[1] = mended.timeouts[first_timeout + 1];
      if (skips[0].site != other || skips[1].site != other)
        fail($sformatf("case %s: the %s and then the %s start beat timed out, expected both %s", name,
                       site_name(skips[0].site), site_name(skips[1].site), site_name(other)));
      if (skips[0].drops[other] - drops[other] != 1 || skips[0].drops[lost] - drops[lost] != 16)
        fail($sformatf("case %s: the first timeout came at %0d %s and %0d %s drops, expected 1 and 16", name,
                       skips[0].drops[other] - drops[other], site_name(other), skips[0].drops[lost] - drops[lost],
                       site_name(lost)));
      if (skips[1].drops[LOCAL] - skips[0].drops[LOCAL] != 40 || skips[1].drops[REMOTE] - skips[0].drops[REMOTE] != 40)
        fail($sformatf("case %s: the second timeout came %0d local and %0d remote drops after the first, expected 40 and 40",
                       name, skips[1].drops[LOCAL] - skips[0].drops[LOCAL], skips[1].drops[REMOTE] - skips[0].drops[REMOTE]));
      if (skips[0].owed != 16 || skips[1].owed != 17)
        fail($sformatf("case %s: the reference owed %0d and %0d after the timeouts, expected 16 and 17", name,
                       skips[0].owed, skips[1].owed));

      // counters
      if (model.drops[lost] - drops[lost] != samples + 38 || model.drops[other] - drops[other] != samples + 40
          || model.mismatches != mismatches_before)
        fail($sformatf("case %s: the reference counted %0d %s and %0d %s drops and %0d mismatches, expected %0d, %0d and 0",
                       name, model.drops[lost] - drops[lost], site_name(lost), model.drops[other] - drops[other],
                       site_name(other), model.mismatches - mismatches_before, samples + 38, samples + 40));
      check_counters();
      note($sformatf("case %s: timeouts at cycles %0d and %0d, owing %0d and %0d, LOC_DROPS %0d, REM_DROPS %0d",
                     name, skips[0].cycle, skips[1].cycle, skips[0].owed, skips[1].owed, model.drops[LOCAL],
                     model.drops[REMOTE]));
    endtask

    task run_backlog_lost_twice();
      watchdog_cycles = 2500000;
      start_up();
      program_codes();
      push_sync_pulse();
      wait_idle();
      for (int last = 0; last < 2; last++)
        for (int lost = 0; lost < 2; lost++)
          for (int samples = 20; samples <= 32; samples++) lost_twice_case(lost, samples, last == 1);
      expect_behind_drop_edge_pinned();
    endtask

    // One site's beats of pulse `pulse`, tagged, with beat i offered from `first` + i * `period`,
    // or at once with `period` at 0. With `lost` the start beat never arrives.
    function void push_site_pulse(int site, int pulse, int samples, bit end_of_cycle, longint first, longint period,
                                  bit lost = 0);
      for (int i = int'(lost); i < samples; i++) begin
        logic [2:0] user = {1'b0, end_of_cycle && i == samples - 1, i == 0};
        push(site, user, tagged_sample(site, pulse, i), period > 0 ? first + i * period : 0);
      end
    endfunction

    // The start beats of pulses 1 and 2 are lost at site `lost`, whose source then runs ahead of
    // the other site O. Every pulse has 40 samples. Pulse 0 goes at the sample rate at both sites,
    // with O's start beat of pulse 1 due at T1. From then on O stays at the sample rate and holds
    // each beat while TREADY is low. Site `lost` offers its beat k from T1 + `fast_offset` +
    // k * `fast_period`, with k = 40 * (pulse - 1) + sample for pulses 1 to 3, and pulse 4 at the
    // sample rate again. A code cycle of three pulses at the sample rate follows the blanking.
    // Site `lost` is paced rather than backlogged because a backlogged source would already hold
    // its start beat of pulse 3 when O's start beat of pulse 2 comes, and two start beats in their
    // slots pair first (rule 2), with no second timeout.
    //
    // What the rules give at every rate: O's start beat of pulse 1 waits from T1, the beat k = 1 is
    // dropped by rule 3 and k = 16 is the sixteenth drop, so that start beat times out (pulse 1,
    // code 1) and O is 16 behind. O's start beat of pulse 2 is due at T1 + 6,400 and times out
    // again (pulse 2, code 2). Site `lost` drops 39 + 39 beats and waits with its start beat of
    // pulse 3 while O drops the rest of its pulse 2. With pulses of equal length O has caught up
    // at its last drop of pulse 2, so the sites pair at pulse 3 (codes 3 and 4). O drops
    // 40 + 40 beats, and 40 of them, its 39 plain drops of pulse 1 and its start beat of pulse 2,
    // lie between the two timeouts.
    //
    // At 80 cycles with offset 40 (twice the sample rate, no beat of either site within 40 cycles
    // of one of the other):
    // * The first timeout comes at k = 16 (T1 + 1,320). O then takes the 8 beats that it held since
    //   T1 + 160 and drops them, so the count dips to 8, and then it climbs by two drops of site
    //   `lost` for each one of O.
    // * O's start beat of pulse 2 comes after k = 79 (T1 + 6,360), the last beat of pulse 2 at site
    //   `lost`, and before k = 80 (T1 + 6,440), its start beat of pulse 3. The count is then
    //   16 + 23 + 39 - 39 = 39, so the beat goes two edges after it is taken, 23 + 39 = 62 drops of
    //   site `lost` after the first timeout. The count runs on at 39, its peak.
    // * O's 39 plain drops of pulse 2 bring the count to 0. Had the second timeout loaded 16, O
    //   would have caught up after 16 of them, and the next 16 would have timed out the waiting start
    //   beat of pulse 3 at site `lost`.
    //
    // At 120 cycles with offset 20 (no beat within 20 cycles of one of the other):
    // * The first timeout comes at k = 16 (T1 + 1,940), and O drops the 12 beats that it held, so
    //   the count dips to 4.
    // * O's start beat of pulse 2 comes after k = 53 (T1 + 6,380), at a count of 16 + 23 + 13 - 39
    //   = 13. It waits, O takes nothing more, and k = 54 to 56 raise the count to 16, where the beat
    //   is dropped as at the wait limit (T1 + 6,740), 23 + 16 = 39 drops of site `lost` after the
    //   first timeout.
    // * O drops the two beats that it held (count 14). Up to k = 79 (T1 + 9,500) site `lost` drops
    //   23 more and O 17 (samples 3 to 19), which gives the peak of 20, and O's remaining 20 drops
    //   bring the count to 0.
    task mixed_lost_twice_case(int lost, longint fast_period, longint fast_offset, int arrival_count, int second_count,
                               int lost_gap, int peak);
      string name = $sformatf("%s_%0d", site_name(lost), fast_period);
      int other = 1 - lost;
      int first_dump = dumps_checked;
      int first_timeout = mended.timeouts.size();
      int drops[2];
      int mismatches_before = model.mismatches;
      int codes_before = model.pulse_codes.size();
      int pairs_before = model.pairs.size();
      longint start_time;
      longint fast_time;
      longint restart;
      timeout_record_t skips[2];
      timeout_record_t arrival;
      int waited = 0;
      drops[LOCAL] = model.drops[LOCAL];
      drops[REMOTE] = model.drops[REMOTE];
      behind_arrivals.delete();
      behind_peak = 0;
      start_tags();

      start_time = cycle + 20;
      fast_time = start_time + 40 * SAMPLE_PERIOD + fast_offset;
      for (int pulse = 0; pulse < 5; pulse++) begin
        longint paced_time = start_time + 40 * pulse * SAMPLE_PERIOD;
        push_site_pulse(other, pulse, 40, pulse == 4, paced_time, SAMPLE_PERIOD);
        if (pulse == 0 || pulse == 4) push_site_pulse(lost, pulse, 40, pulse == 4, paced_time, SAMPLE_PERIOD);
        else push_site_pulse(lost, pulse, 40, 0, fast_time + 40 * (pulse - 1) * fast_period, fast_period, pulse < 3);
      end
      pace_time = start_time + 200 * SAMPLE_PERIOD + BLANKING;
      for (int pulse = 5; pulse < 8; pulse++) push_tagged_pulse(pulse, 40, pulse == 7, SAMPLE_PERIOD);
      if (arrival_count >= START_TIMEOUT) begin
        fork
          read_behind_start_drop(name);
          wait_idle(200000);
        join
      end else begin
        wait_idle(200000);
      end

      // pairs, dumps and codes
      expect_whole(0, 40);
      for (int pulse = 3; pulse < 8; pulse++) expect_whole(pulse, 40);
      check_pairs(name);
      if (dumps_checked != first_dump + 2) begin
        fail($sformatf("case %s: %0d dumps, expected 2", name, dumps_checked - first_dump));
        return;
      end
      if (dump_end_indices[first_dump] != 39 || dump_end_indices[first_dump + 1] != 39)
        fail($sformatf("case %s: the dumps had their marker pairs at n = %0d and %0d, expected 39 and 39", name,
                       dump_end_indices[first_dump], dump_end_indices[first_dump + 1]));
      if (codes_taken(codes_before) != " 0 3 4 0 1 2")
        fail($sformatf("case %s: the reference decoded the pulses with codes%s, expected 0 3 4 0 1 2", name,
                       codes_taken(codes_before)));
      if (model.pairs.size() - pairs_before != 240) begin
        fail($sformatf("case %s: the reference paired %0d beats, expected 240", name, model.pairs.size() - pairs_before));
        return;
      end
      restart = model.pairs[pairs_before + 40].accepted;
      if (restart - (start_time + 120 * SAMPLE_PERIOD) >= SAMPLE_PERIOD)
        fail($sformatf("case %s: the start pair of pulse 3 was accepted %0d cycles after the paced start beat was due", name,
                       restart - (start_time + 120 * SAMPLE_PERIOD)));

      // the two timeouts, both at O, and the count after each
      if (mended.timeouts.size() - first_timeout != 2) begin
        fail($sformatf("case %s: %0d start beats timed out, expected 2", name, mended.timeouts.size() - first_timeout));
        return;
      end
      skips[0] = mended.timeouts[first_timeout];
      skips[1] = mended.timeouts[first_timeout + 1];
      $display("FIGURE behind_count_first_%s %0d", name, skips[0].owed);
      $display("FIGURE behind_count_second_%s %0d", name, skips[1].owed);
      $display("FIGURE behind_count_peak_%s %0d", name, behind_peak);
      if (skips[0].site != other || skips[1].site != other)
        fail($sformatf("case %s: the %s and then the %s start beat timed out, expected both %s", name,
                       site_name(skips[0].site), site_name(skips[1].site), site_name(other)));
      if (skips[0].drops[other] - drops[other] != 1 || skips[0].drops[lost] - drops[lost] != 16)
        fail($sformatf("case %s: the first timeout came at %0d %s and %0d %s drops, expected 1 and 16", name,
                       skips[0].drops[other] - drops[other], site_name(other), skips[0].drops[lost] - drops[lost],
                       site_name(lost)));
      if (skips[1].drops[lost] - skips[0].drops[lost] != lost_gap || skips[1].drops[other] - skips[0].drops[other] != 40)
        fail($sformatf("case %s: the second timeout came %0d %s and %0d %s drops after the first, expected %0d and 40",
                       name, skips[1].drops[lost] - skips[0].drops[lost], site_name(lost),
                       skips[1].drops[other] - skips[0].drops[other], site_name(other), lost_gap));
      if (skips[0].owed != 16 || skips[1].owed != second_count || behind_peak != peak)
        fail($sformatf("case %s: the count was %0d and %0d after the timeouts with a peak of %0d, expected 16, %0d and %0d",
                       name, skips[0].owed, skips[1].owed, behind_peak, second_count, peak));

      // O's start beat of pulse 2 as it came
      if (behind_arrivals.size() != 1) begin
        fail($sformatf("case %s: %0d start beats of the site that is behind came while it was behind, expected 1", name,
                       behind_arrivals.size()));
        return;
      end
      arrival = behind_arrivals[0];
      if (arrival.site != other || arrival.owed != arrival_count)
        fail($sformatf("case %s: a %s start beat came at a count of %0d, expected a %s one at %0d", name,
                       site_name(arrival.site), arrival.owed, site_name(other), arrival_count));
      if (arrival_count < START_TIMEOUT) waited = START_TIMEOUT - arrival_count;
      if (skips[1].drops[lost] - arrival.drops[lost] != waited)
        fail($sformatf("case %s: the start beat that came at a count of %0d waited out %0d %s drops, expected %0d", name,
                       arrival_count, skips[1].drops[lost] - arrival.drops[lost], site_name(lost), waited));

      // counters
      if (model.drops[lost] - drops[lost] != 78 || model.drops[other] - drops[other] != 80
          || model.mismatches != mismatches_before)
        fail($sformatf("case %s: the reference counted %0d %s and %0d %s drops and %0d mismatches, expected 78, 80 and 0",
                       name, model.drops[lost] - drops[lost], site_name(lost), model.drops[other] - drops[other],
                       site_name(other), model.mismatches - mismatches_before));
      check_counters();
      note($sformatf("case %s: timeouts at cycles %0d and %0d, start beat of pulse 2 at %s taken at cycle %0d, start pair of pulse 3 at cycle %0d, LOC_DROPS %0d, REM_DROPS %0d",
                     name, skips[0].cycle, skips[1].cycle, site_name(other), arrival.cycle, restart, model.drops[LOCAL],
                     model.drops[REMOTE]));
    endtask

    // backlog_lost_twice pins both edges of a behind start beat's count, so a read here is only
    // checked at the edge where it lands.
    task run_mixed_lost_twice();
      watchdog_cycles = 400000;
      start_up();
      program_codes();
      push_sync_pulse();
      wait_idle();
      mixed_lost_twice_case(LOCAL, 80, 40, 39, 39, 62, 39);
      mixed_lost_twice_case(REMOTE, 80, 40, 39, 39, 62, 39);
      mixed_lost_twice_case(LOCAL, 120, 20, 13, 16, 39, 20);
      mixed_lost_twice_case(REMOTE, 120, 20, 13, 16, 39, 20);
    endtask

  endclass

endpackage
