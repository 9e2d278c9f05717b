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

  // B0's ingress adds two limits to the pairing rules of the released reference: a lone local marker
  // beat is dropped after 160 cycles in ALIGNED, and after a start-beat timeout the drops of the
  // timed-out site do not count toward the other site's start-beat wait while it still owes drops.
  // It owes 16 at the timeout, one more for each later drop of the other site and one less for each
  // of its own plain drops, up to 255, and owes nothing after a pair or a core reset. A later timeout
  // of its own start beat leaves the count as it is. The reference's ingress functions are not
  // virtual, so the bench calls after_cycle once its monitors have fed the cycle, and the two rules
  // act there as the events that they give.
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
      if (!aligned || slot[LOCAL].size() != 1 || slot[REMOTE].size() != 0) return 0;
      return is_end(slot[LOCAL][0]) && !is_start(slot[LOCAL][0]);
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
      if (taken[LOCAL] && user[LOCAL][1] && !user[LOCAL][0]) marker_accepted = cycle;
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

    lpc_b0_reference mended;

    function new(real period_ns, string test_name);
      super.new(period_ns, test_name);
      mended = new(ready_honoured);
      model = mended;
    endfunction

    // The top calls this through a handle of this class, so B0's pairing limits follow the
    // released monitors in every sampled cycle.
    function void on_negedge(lpc_inputs_t applied_now, lpc_outputs_t outputs_now);
      logic [2:0] user[2];
      super.on_negedge(applied_now, outputs_now);
      user[LOCAL] = applied.s_loc_tuser;
      user[REMOTE] = applied.s_rem_tuser;
      mended.after_cycle(cycle, !applied.rst_n, source_taken, user);
      if (mended.fault != "") begin
        fail(mended.fault);
        mended.fault = "";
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
    // site `first`, the other site's start beat of pulse 2 times out on 16 drops at site `first`, and
    // with backlogged sources the timed-out site is then still behind, so the count runs on from
    // that of pulse 1. Either way the sites pair again at pulse 3 with code 3. With `period` at 0
    // both sources hold TVALID high with every beat queued, otherwise each site offers a beat every
    // `period` cycles and holds it while TREADY is low. A code cycle of three pulses follows.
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
      // With both start beats of pulse 2 lost at site `first`, the backlogged site `first` has
      // dropped 16 beats of pulse 2 before the other site's start beat of pulse 2 comes, so its wait
      // takes the next 16, and the other site owes 16 more at that timeout.
      if (second != first) begin
        gap[other] = 55;
        gap[first] = 24;
        total = '{79, 79};
        owed = '{16, 16};
      end else begin
        gap[other] = 40;
        gap[first] = period > 0 ? 39 : 55;
        total[other] = 80;
        total[first] = 78;
        owed = '{16, period > 0 ? 16 : 32};
      end

      if (period > 0) pace_time = cycle + 20;
      pulse_time = pace_time;
      push_cycle(4, 40, 0, period);
      source_queue[first].delete(queued[first] + 40);
      if (second != first) source_queue[second].delete(queued[second] + 80);
      else source_queue[second].delete(queued[second] + 79);
      if (period > 0) pace_time += BLANKING;
      push_cycle(3, 40, 0, period);
      wait_idle();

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
      double_lost_start_case("backlog_local_twice", 0, LOCAL, LOCAL);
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

  endclass

endpackage
