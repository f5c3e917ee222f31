`timescale 1ns/1ps

module dci_tb;
  import dci_model_pkg::*;

  localparam int ERROR_LIMIT = 10;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int STALL_LIMIT = 4000;

  typedef struct {
    int queue;
    int count;
  } fetch_t;

  typedef struct {
    int queue;
    int level;
  } occ_t;

  typedef struct {
    longint released;
    longint returned;
  } release_t;

  string test_name = "order";
  int seed = 1;
  bit trace = 0;
  real period_ns = 1.25;
  real apb_period_ns = 10.0;
  real apb_stretch_ns = 0;

  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic apb_rst_n = 0;

  // dut ports
  logic         fetch_valid = 0;
  wire          fetch_ready;
  logic [8:0]   fetch_queue = 0;
  logic [1:0]   fetch_count = 0;
  wire          tag_valid;
  wire          tag_ready;
  wire  [8:0]   tag_queue;
  wire          tag_pair;
  wire  [9:0]   tag_id0;
  wire  [9:0]   tag_id1;
  wire  [1:0]   ret_valid;
  wire  [9:0]   ret_tag0;
  wire  [9:0]   ret_tag1;
  wire  [8:0]   ret_queue0;
  wire  [8:0]   ret_queue1;
  wire  [255:0] ret_data;
  wire          ret_credit;
  wire          ret_enable;
  wire          desc_valid;
  logic         desc_ready = 0;
  wire  [8:0]   desc_queue;
  wire  [127:0] desc_data;
  logic         occ_valid = 0;
  wire          occ_ready;
  logic [8:0]   occ_queue = 0;
  logic [3:0]   occ_level = 0;
  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [11:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  longint cycle = 0;
  int epoch = 1;

  dci dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_queue (fetch_queue),
    .fetch_count (fetch_count),
    .tag_valid   (tag_valid),
    .tag_ready   (tag_ready),
    .tag_queue   (tag_queue),
    .tag_pair    (tag_pair),
    .tag_id0     (tag_id0),
    .tag_id1     (tag_id1),
    .ret_valid   (ret_valid),
    .ret_tag0    (ret_tag0),
    .ret_tag1    (ret_tag1),
    .ret_queue0  (ret_queue0),
    .ret_queue1  (ret_queue1),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit),
    .ret_enable  (ret_enable),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_queue  (desc_queue),
    .desc_data   (desc_data),
    .occ_valid   (occ_valid),
    .occ_ready   (occ_ready),
    .occ_queue   (occ_queue),
    .occ_level   (occ_level),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  dci_dma_model dma (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed       (seed),
    .epoch      (epoch),
    .tag_valid  (tag_valid),
    .tag_ready  (tag_ready),
    .tag_queue  (tag_queue),
    .tag_pair   (tag_pair),
    .tag_id0    (tag_id0),
    .tag_id1    (tag_id1),
    .ret_valid  (ret_valid),
    .ret_tag0   (ret_tag0),
    .ret_tag1   (ret_tag1),
    .ret_queue0 (ret_queue0),
    .ret_queue1 (ret_queue1),
    .ret_data   (ret_data),
    .ret_credit (ret_credit),
    .ret_enable (ret_enable)
  );

  dci_apb_master apb (
    .apb_clk     (apb_clk),
    .core_cycle  (cycle),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  dci_model model;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // a stretch delays one apb_clk edge, moving every later edge against clk
  initial
    forever begin
      #(apb_period_ns / 2.0);
      if (apb_stretch_ns > 0) begin
        #(apb_stretch_ns);
        apb_stretch_ns = 0;
      end
      apb_clk = ~apb_clk;
    end

  // stimulus settings
  fetch_t fetch_pending[$];
  occ_t occ_pending[$];
  int fetch_queued[QUEUES];
  int fetch_queued_count[QUEUES];
  int fetch_percent = 100;
  int ready_percent = 100;
  int ready_low_cycles = 0;

  bit random_on = 0;
  int random_percent = 50;
  int random_base = 0;
  int random_span = QUEUES;
  int random_limit = 300;
  bit occ_random_on = 0;
  int occ_percent = 3;
  bit deep_on = 0;
  int deep_queues[$];
  int deep_target = 24;
  bit refill_on = 0;
  int refill_queues[$];
  int refill_max = 1;
  bit level_change_on = 0;
  bit shallow_on = 0;
  int shallow_queues[$];
  int shallow_percent = 50;
  bit reserved_queue[QUEUES];

  // monitor state
  bit judging = 0;
  bit first_observe = 1;
  bit core_in_reset = 1;
  bit reset_pending = 0;
  bit rst_n_seen = 0;
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  longint reset_enter_cycle = 0;
  longint reset_exit_cycle = 0;
  int resets_seen = 0;
  bit fetch_fired = 0;
  bit occ_fired = 0;
  bit tag_wait = 0;
  logic [29:0] tag_payload = 0;
  bit desc_wait = 0;
  logic [136:0] desc_payload = 0;
  longint last_progress = 0;
  longint last_credit_cycle = 0;
  longint release_total = 0;
  longint tag_transfers = 0;
  longint first_tag_cycle = -1;
  longint last_tag_cycle = -1;
  longint queue_tag_cycle[QUEUES];
  bit log_releases = 0;
  release_t release_log[QUEUES][$];

  // measurements
  bit measure_on = 0;
  int eligible_most = QUEUES;
  int eligible_run = 0;
  longint window_cycles = 0;
  longint window_releases = 0;
  bit burst_measure = 0;
  int burst_bank = 0;
  int burst_run = 0;
  int burst_beats = -1;
  // the design's default write-queue depth
  localparam int wrq_depth = 2;
  localparam int four_queue_depth = 64;
  bit burst_starved = 0;
  int burst_releases = 0;
  bit parity_watch = 0;
  int latency_worst = -1;
  int latency_count = 0;
  bit arbiter_check = 0;
  int arbiter_queues[$];
  int arbiter_last = -1;
  int arbiter_seen = 0;
  int arbiter_checked = 0;
  bit sweep_check = 0;
  int sweep_last = -1;
  int sweep_seen = 0;
  int late_waited = 0;

  // slot lives seen at the ports, for the hazard windows
  // With tag_ready and desc_ready held high, A1 lies two cycles before the tag transfer and the
  // release cycle (W3) two cycles before the descriptor transfer. A lane held in the port
  // registers can reach its bank one cycle later, unless the walker reads that bank or another
  // entry of the bank is pending, in which case the write cycle is not known exactly.
  typedef struct {
    int slot;
    int queue;
    longint append;
    bit pair_first;
    int first;
    int previous;
    int next;
    int earlier;
    longint beat;
    int lanes;
    longint write;
    bit write_known;
    longint released;
  } life_t;

  typedef struct {
    int life;
    longint ready;
    bit exact;
  } bank_entry_t;

  bit track_on = 0;
  bit lone_check = 0;
  life_t lives[$];
  int slot_life[SLOTS];
  int tail_life[QUEUES];
  int released_life[QUEUES];
  int append_waiting[$];
  int releases_waiting[$];
  bank_entry_t bank_entries[4][$];
  int walker_bank[longint];
  longint bank_cycle = 0;

  // window counters
  int walk_hits[3][3];
  int landing_hits[5][2];
  int append_hits[2][5];
  int append_follow = 0;
  int append_follow_emptied = 0;
  int pair_tail_parity[2];
  int reuse_hits[3];
  int relink_hits[2][2];
  int link_after_free = 0;
  int free_after_link = 0;
  int lone_checked = 0;
  int lone_skipped = 0;
  longint wakeup_low = 0;
  longint wakeup_high = 0;

  function automatic void track_start();
    lives.delete();
    append_waiting.delete();
    releases_waiting.delete();
    walker_bank.delete();
    for (int s = 0; s < SLOTS; s++)
      slot_life[s] = -1;
    for (int q = 0; q < QUEUES; q++) begin
      tail_life[q] = -1;
      released_life[q] = -1;
    end
    for (int b = 0; b < 4; b++)
      bank_entries[b].delete();
    bank_cycle = cycle - 2;
    track_on = 1;
  endfunction

  function automatic void track_lost(string reason);
    error($sformatf("bench: hazard tracking lost, %s", reason));
    track_on = 0;
    lone_check = 0;
  endfunction

  function automatic int new_life(int slot, int queue, bit pair_first, int first);
    life_t life;
    int index;
    longint gap;
    life.slot = slot;
    life.queue = queue;
    life.append = cycle - 2;
    life.pair_first = pair_first;
    life.previous = tail_life[queue];
    life.next = -1;
    life.earlier = slot_life[slot];
    life.beat = -1;
    life.lanes = 0;
    life.write = -1;
    life.write_known = 0;
    life.released = -1;
    lives.push_back(life);
    index = lives.size() - 1;
    lives[index].first = first < 0 ? index : first;
    if (life.previous >= 0)
      lives[life.previous].next = index;
    slot_life[slot] = index;
    tail_life[queue] = index;

    // slot taken again after its release
    if (life.earlier >= 0 && lives[life.earlier].released >= 0) begin
      gap = life.append - lives[life.earlier].released;
      if (gap < 3)
        error($sformatf("slot %0d tagged %0d cycles after its release cycle, the earliest is 5", slot, gap + 2));
      else if (gap <= 5)
        reuse_hits[gap - 3]++;
    end
    return index;
  endfunction

  function automatic void track_tag(int queue, bit pair, int slot0, int slot1);
    int first;
    first = new_life(slot0, queue, pair, -1);
    if (pair)
      void'(new_life(slot1, queue, 0, first));
    append_waiting.push_back(first);
  endfunction

  function automatic void track_lane(int slot, int lanes);
    bank_entry_t entry;
    entry.life = slot_life[slot];
    entry.ready = cycle + 2;
    entry.exact = 1;
    if (entry.life >= 0) begin
      lives[entry.life].beat = cycle;
      lives[entry.life].lanes = lanes;
    end
    bank_entries[slot % 4].push_back(entry);
  endfunction

  function automatic void track_release(int queue, int slot);
    int life;
    walker_bank[cycle - 2] = slot % 4;
    life = slot_life[slot];
    if (life < 0 || lives[life].queue != queue || lives[life].released >= 0)
      return;
    lives[life].released = cycle - 2;
    releases_waiting.push_back(life);
  endfunction

  // one retire per bank and cycle, none while the walker reads the bank
  function automatic void retire_banks(longint last);
    int pending;
    bank_entry_t entry;
    while (bank_cycle < last) begin
      bank_cycle++;
      for (int b = 0; b < 4; b++) begin
        if (walker_bank.exists(bank_cycle) && walker_bank[bank_cycle] == b)
          continue;
        pending = 0;
        foreach (bank_entries[b][i])
          if (bank_entries[b][i].ready <= bank_cycle)
            pending++;
        if (pending == 0)
          continue;
        if (pending > 1)
          foreach (bank_entries[b][i])
            if (bank_entries[b][i].ready <= bank_cycle)
              bank_entries[b][i].exact = 0;
        entry = bank_entries[b].pop_front();
        if (entry.life >= 0) begin
          lives[entry.life].write = bank_cycle;
          lives[entry.life].write_known = entry.exact;
        end
      end
      if (walker_bank.exists(bank_cycle))
        walker_bank.delete(bank_cycle);
    end
  endfunction

  // release of a slot against the one released before it
  function automatic void judge_release(int index);
    life_t life;
    int previous;
    int kind;
    longint released;
    longint prior;
    longint successor;
    longint expected;
    longint linked;
    longint gap;
    int follow;
    life = lives[index];
    released = life.released;
    previous = released_life[life.queue];
    released_life[life.queue] = index;
    prior = -1;
    if (previous >= 0 && life.previous == previous)
      prior = lives[previous].released;

    if (prior >= 0) begin
      if (released - prior < 4)
        error($sformatf("queue %0d released slots %0d and %0d in cycles %0d and %0d, one queue releases at most once in four cycles",
                        life.queue, lives[previous].slot, life.slot, prior, released));
      if (life.append <= prior - 1) begin
        gap = life.write - prior;
        if (life.write_known && gap >= -2 && gap <= 2)
          landing_hits[gap + 2][life.lanes == 2]++;
        successor = life.next >= 0 ? lives[life.next].append : released + 1000;
        kind = successor <= prior - 2 ? 2 : successor <= released ? 0 : 1;
        gap = released - 1 - prior;
        if (gap >= 3 && gap <= 5)
          walk_hits[gap - 3][kind]++;
      end
    end

    // a lone queue releases exactly as the landing table gives
    if (lone_check) begin
      if (!life.write_known || life.beat < 0)
        lone_skipped++;
      else begin
        if (prior < 0 || life.append >= prior)
          expected = life.write + 5;
        else if (life.write <= prior - 1)
          expected = prior + 4;
        else if (life.write == prior)
          expected = prior + 5;
        else
          expected = life.write + 5;
        lone_checked++;
        if (released != expected)
          error($sformatf("queue %0d alone: slot %0d (append %0d, bank write %0d) released in cycle %0d, expected %0d after the release in cycle %0d",
                          life.queue, life.slot, life.append, life.write, released, expected, prior));
      end
    end

    // tail of two slots whose successor was appended in the release cycle of the head before it
    // Counted only when nothing more was appended to the queue before this release, because a later
    // append would set the queue's has-next bit again.
    if (prior >= 0 && life.next >= 0 && lives[life.next].append == prior) begin
      follow = life.next;
      if (lives[follow].pair_first)
        follow = lives[follow].next;
      follow = lives[follow].next;
      if (follow < 0 || lives[follow].append > released)
        relink_hits[lives[life.next].pair_first][life.slot % 2]++;
    end

    // has-next bit set and cleared around the same slot
    linked = -1;
    if (life.pair_first)
      linked = life.append + 1;
    else if (life.next >= 0 && lives[life.next].append <= released - 1)
      linked = lives[life.next].append;
    if (linked >= 0) begin
      if (released - linked <= 3)
        free_after_link++;
      if (life.earlier >= 0 && lives[life.earlier].released >= 0 && linked - lives[life.earlier].released <= 8)
        link_after_free++;
    end
  endfunction

  // an append against the release of the queue's tail, judged once both are seen
  function automatic void judge_append(int index);
    life_t life;
    life_t tail;
    life_t earlier;
    longint gap;
    life = lives[index];
    if (life.previous < 0)
      return;
    tail = lives[life.previous];
    gap = tail.released >= 0 ? life.append - tail.released : -100;
    if (gap >= -2 && gap <= 2)
      append_hits[life.pair_first][gap + 2]++;
    if (life.pair_first && gap < 0)
      pair_tail_parity[tail.slot % 2]++;
    if (tail.append == life.append - 1) begin
      append_follow++;
      earlier = lives[tail.first];
      if (earlier.previous >= 0 && lives[earlier.previous].released >= 0) begin
        gap = earlier.append - lives[earlier.previous].released;
        if (gap == 0 || gap == 1)
          append_follow_emptied++;
      end
    end
  endfunction

  function automatic void track_cycle();
    retire_banks(cycle - 2);
    foreach (releases_waiting[i])
      judge_release(releases_waiting[i]);
    releases_waiting.delete();
    while (append_waiting.size() > 0 && lives[append_waiting[0]].append <= cycle - 8)
      judge_append(append_waiting.pop_front());
  endfunction

  function automatic void expect_hits(string name, int hits, int least);
    $display("NOTE window %s hit %0d times, at least %0d required", name, hits, least);
    if (hits < least)
      error($sformatf("window %s hit %0d times, at least %0d required", name, hits, least));
  endfunction

  // results of accesses started in a forked process
  bit background_reads = 0;
  logic [31:0] forked_value = 0;
  bit forked_failed = 0;
  bit forked_done = 0;

  int credit_capacity = 0;
  longint stall_base = 0;
  int episode_base = 0;

  function automatic void error(string text);
    model.error(text);
  endfunction

  function automatic void fail_now(string text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void request_fetch(int queue, int count);
    fetch_t request;
    request.queue = queue;
    request.count = count;
    fetch_pending.push_back(request);
    fetch_queued[queue]++;
    fetch_queued_count[queue] += count;
  endfunction

  function automatic void request_occupancy(int queue, int level);
    occ_t event_;
    event_.queue = queue;
    event_.level = level;
    occ_pending.push_back(event_);
  endfunction

  // inputs change on the falling edge
  always @(negedge clk) begin
    cycle++;

    if (fetch_valid && !fetch_fired) begin
    end
    else if (fetch_pending.size() > 0 && $urandom_range(99) < fetch_percent) begin
      fetch_valid = 1;
      fetch_queue = fetch_pending[0].queue[8:0];
      fetch_count = 2'(fetch_pending[0].count - 1);
    end
    else begin
      fetch_valid = 0;
      fetch_queue = 9'($urandom);
      fetch_count = 2'($urandom);
    end

    if (occ_valid && !occ_fired) begin
    end
    else if (occ_pending.size() > 0) begin
      occ_valid = 1;
      occ_queue = occ_pending[0].queue[8:0];
      occ_level = occ_pending[0].level[3:0];
    end
    else begin
      occ_valid = 0;
      occ_queue = 9'($urandom);
      occ_level = 4'($urandom);
    end

    if (ready_low_cycles > 0) begin
      desc_ready = 0;
      ready_low_cycles--;
    end
    else
      desc_ready = $urandom_range(99) < ready_percent;
  end

  // ports are read a quarter period after the inputs change
  always @(negedge clk) begin
    #(period_ns / 4.0);
    observe();
  end

  function automatic void observe();
    bit fetch_fire;
    bit tag_fire;
    bit desc_fire;
    bit occ_fire;
    longint returned;
    release_t entry;
    int eligible;
    int desc_slot;

    fetch_fire = fetch_valid && fetch_ready;
    tag_fire = tag_valid && tag_ready;
    desc_fire = desc_valid && desc_ready;
    occ_fire = occ_valid && occ_ready;
    fetch_fired = fetch_fire;
    occ_fired = occ_fire;
    if (fetch_fire) begin
      fetch_queued[fetch_pending[0].queue]--;
      fetch_queued_count[fetch_pending[0].queue] -= fetch_pending[0].count;
      void'(fetch_pending.pop_front());
    end
    if (occ_fire)
      void'(occ_pending.pop_front());
    if (!judging)
      return;
    model.cycle = cycle;

    // core reset seen from the ports
    if (first_observe && ret_enable)
      error("ret_enable high during the first reset");
    first_observe = 0;
    if (!rst_n && rst_n_seen) begin
      rst_fall_cycle = cycle;
      reset_pending = 1;
    end
    if (rst_n && !rst_n_seen)
      rst_rise_cycle = cycle;
    rst_n_seen = rst_n;
    if (ret_enable) begin
      if (core_in_reset) begin
        core_in_reset = 0;
        reset_exit_cycle = cycle;
      end
      if (core_in_reset == 0 && reset_exit_cycle == cycle && cycle - rst_rise_cycle < 3)
        error($sformatf("ret_enable rose %0d cycles after rst_n rose", cycle - rst_rise_cycle));
      if (reset_pending && cycle - rst_fall_cycle > 5) begin
        error($sformatf("ret_enable still high %0d cycles after rst_n fell", cycle - rst_fall_cycle));
        reset_pending = 0;
      end
    end
    else begin
      if (!core_in_reset) begin
        if (!reset_pending)
          error("ret_enable fell without a core reset");
        core_in_reset = 1;
        reset_enter_cycle = cycle;
        epoch++;
        model.reset(epoch);
        tag_wait = 0;
        desc_wait = 0;
        stall_base = 0;
        episode_base = 0;
        resets_seen++;
      end
      reset_pending = 0;
      if (fetch_ready || occ_ready || tag_valid || desc_valid || ret_credit)
        error($sformatf("in reset: fetch_ready %0b occ_ready %0b tag_valid %0b desc_valid %0b ret_credit %0b",
                        fetch_ready, occ_ready, tag_valid, desc_valid, ret_credit));
      if (rst_n && cycle - rst_rise_cycle == 8)
        error("ret_enable still low 8 cycles after rst_n rose");
    end

    // valid holds its payload until the transfer
    if (!core_in_reset) begin
      if (tag_wait && !(tag_valid && {tag_queue, tag_pair, tag_id0, tag_pair ? tag_id1 : 10'd0} == tag_payload))
        error("tag_valid fell or its payload changed before the transfer");
      if (desc_wait && !(desc_valid && {desc_queue, desc_data} == desc_payload))
        error("desc_valid fell or its payload changed before the transfer");
    end
    tag_wait = tag_valid && !tag_ready && !core_in_reset;
    tag_payload = {tag_queue, tag_pair, tag_id0, tag_pair ? tag_id1 : 10'd0};
    desc_wait = desc_valid && !desc_ready && !core_in_reset;
    desc_payload = {desc_queue, desc_data};

    // transactions into the model
    if (trace) begin
      if (fetch_fire)
        $display("TRACE %0d fetch queue %0d count %0d", cycle, fetch_queue, fetch_count + 1);
      if (tag_fire)
        $display("TRACE %0d tag queue %0d slots %0d %0s", cycle, tag_queue, tag_id0, tag_pair ? $sformatf("%0d", tag_id1) : "-");
      if (ret_valid != 0)
        $display("TRACE %0d beat lanes %b slots %0d %0d", cycle, ret_valid, ret_tag0, ret_tag1);
      if (desc_fire)
        $display("TRACE %0d desc queue %0d %s", cycle, desc_queue, describe(desc_data));
    end
    if (fetch_fire)
      model.fetch(fetch_queue, int'(fetch_count) + 1);
    if (tag_fire) begin
      model.tag(tag_queue, tag_pair, tag_id0, tag_id1);
      tag_transfers++;
      if (first_tag_cycle < 0)
        first_tag_cycle = cycle;
      last_tag_cycle = cycle;
      queue_tag_cycle[tag_queue] = cycle;
      if (parity_watch && (!tag_id0[0] || (tag_pair && !tag_id1[0])))
        error($sformatf("slot %0d or %0d tagged while only odd slots were free", tag_id0, tag_id1));
      if (track_on)
        track_tag(tag_queue, tag_pair, tag_id0, tag_id1);
    end
    if (ret_valid[0])
      model.land(ret_queue0, ret_tag0, ret_data[127:0]);
    if (ret_valid[1])
      model.land(ret_queue1, ret_tag1, ret_data[255:128]);
    if (track_on && ret_valid[0])
      track_lane(ret_tag0, ret_valid == 2'b11 ? 2 : 1);
    if (track_on && ret_valid[1])
      track_lane(ret_tag1, ret_valid == 2'b11 ? 2 : 1);
    if (ret_credit)
      last_credit_cycle = cycle;
    if (desc_fire && arbiter_check)
      check_arbiter(desc_queue);
    if (desc_fire && sweep_check)
      check_sweep(desc_queue);
    if (desc_fire) begin
      desc_slot = model.head_slot(desc_queue);
      returned = model.take(desc_queue, desc_data);
      if (track_on)
        track_release(desc_queue, desc_slot);
      if (shallow_on)
        shallow_release(desc_queue);
      release_total++;
      if (log_releases) begin
        entry.released = cycle;
        entry.returned = returned;
        release_log[desc_queue].push_back(entry);
      end
      if (level_change_on && $urandom_range(99) < 15)
        request_occupancy(desc_queue, $urandom_range(15));
    end
    if (occ_fire)
      model.occupancy(occ_queue, occ_level);

    // release rate while four or more queues have landed heads
    if (measure_on) begin
      eligible = model.eligible_queues(3);
      eligible_run = eligible >= 4 && eligible <= eligible_most ? eligible_run + 1 : 0;
      if (eligible_run > 12) begin
        window_cycles++;
        if (desc_fire)
          window_releases++;
      end
    end
    else
      eligible_run = 0;

    // two-lane beats into one bank until the first gap
    if (burst_measure) begin
      if (desc_fire)
        burst_releases++;
      if (ret_valid == 2'b11) begin
        burst_run++;
        if (ret_tag0[1:0] != 2'(burst_bank) || ret_tag1[1:0] != 2'(burst_bank))
          error("bench: burst beat outside the chosen bank");
      end
      else if (burst_run > 0) begin
        burst_beats = burst_run;
        burst_starved = dma.starved;
        burst_measure = 0;
      end
    end

    // hazard windows
    if (track_on) begin
      if (desc_valid && !desc_ready)
        track_lost("desc_ready low");
      else if (tag_valid && !tag_ready)
        track_lost("tag_ready low");
      else if (!ret_enable)
        track_lost("core reset");
      else
        track_cycle();
    end

    // watchdogs
    if (fetch_fire || tag_fire || desc_fire || ret_valid != 0)
      last_progress = cycle;
    if (model.outstanding > 0 && cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("no transfer for %0d cycles with %0d descriptors outstanding", STALL_LIMIT, model.outstanding));
      model.report_outstanding();
      fail_now("stalled");
    end
    if (cycle > CYCLE_LIMIT)
      fail_now("cycle limit");
    if (model.errors >= ERROR_LIMIT)
      fail_now($sformatf("%0d errors", model.errors));
  endfunction

  // next queue after the last grant
  // A queue may have two descriptors between the pick and the output, so one with fewer than
  // three left may already be out, unless a dozen queues take turns.
  function automatic void check_arbiter(int queue);
    int start;
    int candidate;
    int left;
    int active;
    arbiter_seen++;
    if (arbiter_seen > 8 && arbiter_last >= 0) begin
      active = 0;
      foreach (arbiter_queues[i])
        if (model.rings[arbiter_queues[i]].size() > 0)
          active++;
      start = 0;
      foreach (arbiter_queues[i])
        if (arbiter_queues[i] <= arbiter_last)
          start = i + 1;
      for (int i = 0; i < arbiter_queues.size(); i++) begin
        candidate = arbiter_queues[(start + i) % arbiter_queues.size()];
        left = model.rings[candidate].size();
        if (candidate == queue)
          break;
        if (left >= 3 || (left == 2 && active >= 12)) begin
          error($sformatf("queue %0d released after queue %0d, round-robin order gives queue %0d", queue,
                          arbiter_last, candidate));
          break;
        end
      end
      arbiter_checked++;
    end
    arbiter_last = queue;
  endfunction

  // first queue holding descriptors after the last release
  // Every queue holds one descriptor and none is picked before all have landed, so the releases
  // after the six that fill the skid leave in the arbiter's order.
  function automatic void check_sweep(int queue);
    int expected;
    if (sweep_seen >= 6) begin
      expected = -1;
      for (int i = 1; i <= QUEUES && expected < 0; i++)
        if (model.rings[(sweep_last + i) % QUEUES].size() > 0)
          expected = (sweep_last + i) % QUEUES;
      if (queue != expected)
        error($sformatf("queue %0d released after queue %0d, round-robin order gives queue %0d", queue, sweep_last,
                        expected));
    end
    sweep_last = queue;
    sweep_seen++;
  endfunction

  // background stimulus, set up on the rising edge
  always @(posedge clk) begin
    int queue;
    int descriptors;
    if (random_on && fetch_pending.size() < 2 && $urandom_range(99) < random_percent) begin
      descriptors = 0;
      foreach (fetch_pending[i])
        descriptors += fetch_pending[i].count;
      if (model.outstanding + descriptors < random_limit) begin
        queue = (random_base + $urandom_range(random_span - 1)) % QUEUES;
        if (!reserved_queue[queue])
          request_fetch(queue, $urandom_range(4, 1));
      end
    end
    if (deep_on)
      foreach (deep_queues[i]) begin
        queue = deep_queues[i];
        if (model.rings[queue].size() + fetch_queued_count[queue] < deep_target)
          request_fetch(queue, 4);
      end
    if (refill_on)
      foreach (refill_queues[i]) begin
        queue = refill_queues[i];
        if (model.rings[queue].size() == 0 && fetch_queued[queue] == 0)
          request_fetch(queue, $urandom_range(refill_max, 1));
      end
    if (shallow_on)
      shallow_refill();
    if (occ_random_on && occ_pending.size() == 0 && $urandom_range(99) < occ_percent)
      request_occupancy($urandom_range(QUEUES - 1), $urandom_range(15));
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_reset(bit value);
    @(negedge clk);
    rst_n = value;
  endtask

  function automatic int idle_queue();
    int queue;
    for (int tries = 0; tries < 10000; tries++) begin
      queue = $urandom_range(QUEUES - 1);
      if (!reserved_queue[queue] && model.rings[queue].size() == 0 && fetch_queued[queue] == 0) begin
        reserved_queue[queue] = 1;
        return queue;
      end
    end
    fail_now("bench: no idle queue");
    return 0;
  endfunction

  function automatic void free_queues();
    for (int q = 0; q < QUEUES; q++)
      reserved_queue[q] = 0;
  endfunction

  task automatic wait_tagged(int queue, int limit = 400);
    int waited;
    waited = 0;
    while ((fetch_queued[queue] > 0 || model.tag_total[queue] < model.fetched[queue]) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("queue %0d: %0d of %0d descriptors tagged after %0d cycles", queue,
                      model.tag_total[queue], model.fetched[queue], limit));
  endtask

  task automatic wait_all_tagged(int limit);
    int waited;
    waited = 0;
    while ((fetch_pending.size() > 0 || !model.all_tagged()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("fetched descriptors still untagged after %0d cycles", limit));
  endtask

  task automatic wait_released(int queue, int limit = 400);
    int waited;
    waited = 0;
    while ((fetch_queued[queue] > 0 || model.rings[queue].size() > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      error($sformatf("queue %0d still holds %0d descriptors after %0d cycles", queue, model.rings[queue].size(), limit));
      model.report_outstanding();
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((fetch_pending.size() > 0 || occ_pending.size() > 0 || model.outstanding > 0 || dma.held_count() > 0)
           && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      error($sformatf("%0d descriptors outstanding after %0d cycles of drain", model.outstanding, limit));
      model.report_outstanding();
    end
  endtask

  // apb accesses
  task automatic reg_read(int address, output logic [31:0] value);
    bit failed;
    bit done;
    apb.access(0, address[11:0], 0, value, failed, done);
    if (!done)
      error($sformatf("read of 0x%03x did not complete", address));
    else if (failed)
      error($sformatf("read of 0x%03x ended with pslverr", address));
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] unused;
    bit failed;
    bit done;
    bit pacing;
    pacing = address[11:2] == 0 || address[11:2] == 2 || address[11:6] == 1;
    if (pacing)
      model.config_begin();
    apb.access(1, address[11:0], value, unused, failed, done);
    if (!done)
      error($sformatf("write of 0x%03x did not complete", address));
    else if (failed)
      error($sformatf("write of 0x%03x ended with pslverr", address));
    else
      mirror_write(address, value);
    if (pacing)
      model.config_end();
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      error($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", name, address, value, expected));
  endtask

  function automatic void mirror_write(int address, logic [31:0] value);
    if (address[11:2] == 0) begin
      model.pace_enable = value[0];
      if (value[1])
        clear_counters();
    end
    else if (address[11:2] == 2)
      model.wheel_gran = value[15:0];
    else if (address[11:6] == 1)
      model.delay_table[address[5:2]] = value[4:0];
  endfunction

  function automatic void clear_counters();
    model.clear_counters();
    stall_base = dma.zero_credit_cycles;
    episode_base = dma.zero_credit_episodes;
  endfunction

  function automatic logic [31:0] mirror_value(int address);
    if (address[11:2] == 0)
      return {31'd0, model.pace_enable};
    if (address[11:2] == 2)
      return model.wheel_gran;
    return model.delay_table[address[5:2]];
  endfunction

  task automatic check_mirror();
    reg_expect(12'h000, mirror_value(12'h000), "CTRL");
    reg_expect(12'h008, mirror_value(12'h008), "WHEEL_GRAN");
    for (int i = 0; i < 16; i++)
      reg_expect(12'h040 + 4 * i, mirror_value(12'h040 + 4 * i), $sformatf("DELAY[%0d]", i));
  endtask

  // counters at rest against the model
  task automatic check_counters();
    logic [31:0] value;
    longint expected;
    longint tolerance;
    reg_expect(12'h080, model.fetch_count[31:0], "FETCH_COUNT");
    reg_expect(12'h084, model.return_count[31:0], "RETURN_COUNT");
    reg_expect(12'h088, model.release_count[31:0], "RELEASE_COUNT");
    reg_read(12'h08c, value);
    expected = dma.zero_credit_cycles - stall_base;
    tolerance = 4 * (dma.zero_credit_episodes - episode_base + 1) + 4;
    if (value > expected + tolerance || value + tolerance < expected)
      error($sformatf("STALL_COUNT reads %0d, engine saw %0d cycles without credit in %0d stalls", value,
                      expected, dma.zero_credit_episodes - episode_base));
    reg_read(12'h090, value);
    if (value > model.return_count)
      error($sformatf("WAKEUP_COUNT reads %0d with %0d descriptors returned", value, model.return_count));
  endtask

  task automatic check_rest();
    logic [31:0] value;
    cycles(40);
    if (dma.credits != credit_capacity)
      error($sformatf("engine holds %0d credits at rest, %0d after reset", dma.credits, credit_capacity));
    reg_read(12'h004, value);
    if (value[10:0] != 11'd1024)
      error($sformatf("FREE_SLOTS reads %0d at rest", value[10:0]));
    if (value[28:24] != 5'(dma.credits))
      error($sformatf("CREDITS reads %0d, the engine holds %0d", value[28:24], dma.credits));
    if ((value & ~32'h1f1f_07ff) != 0)
      error($sformatf("STATUS unused bits read 0x%08x", value));
    check_counters();
  endtask

  task automatic finish_traffic();
    random_on = 0;
    deep_on = 0;
    refill_on = 0;
    occ_random_on = 0;
    level_change_on = 0;
    if (ready_percent < 50)
      ready_percent = 100;
    dma.auto_permit = 1;
    dma.tag_hold_cycles = 0;
    if (dma.tag_ready_percent < 50)
      dma.tag_ready_percent = 100;
    void'(dma.permit_all());
    wait_drained(20000);
    check_rest();
  endtask

  task automatic forked_access(bit write, int address, logic [31:0] wdata);
    apb.access(write, address[11:0], wdata, forked_value, forked_failed, forked_done);
  endtask

  task automatic note_latency(longint released, longint returned);
    longint latency;
    latency = released - returned - 1;
    latency_count++;
    if (latency > latency_worst)
      latency_worst = latency;
  endtask

  task automatic start_window();
    window_cycles = 0;
    window_releases = 0;
    measure_on = 1;
  endtask

  function automatic longint window_permille();
    if (window_cycles == 0)
      return 0;
    return window_releases * 1000 / window_cycles;
  endfunction

  // queues all landed before desc_ready rises, pacing delays 0
  task automatic round_robin(int queues[$], int fetches, int count, int least);
    int waited;
    dma.delay_min = 1;
    dma.delay_max = 20;
    ready_percent = 0;
    queues.sort();
    foreach (queues[i])
      repeat (fetches) request_fetch(queues[i], count);
    wait_all_tagged(4000);
    waited = 0;
    while (!model.all_returned() && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(20);

    arbiter_queues = queues;
    arbiter_last = -1;
    arbiter_seen = 0;
    arbiter_checked = 0;
    arbiter_check = 1;
    ready_percent = 100;
    wait_drained(3000);
    arbiter_check = 0;
    $display("NOTE %0d releases of %0d queues checked against round-robin order", arbiter_checked, queues.size());
    if (arbiter_checked < least)
      error($sformatf("only %0d releases checked against round-robin order", arbiter_checked));
  endtask

  // one ready queue, landed before desc_ready rises, pacing delays 0
  // Nothing lies above the last grant at each pick, so the arbiter wraps onto the same queue, which
  // is ready again four cycles after its pick. The first releases leave the full skid back to back,
  // so the gaps are checked from the twelfth release on.
  task automatic lone_queue(int queue);
    int waited;
    dma.delay_min = 1;
    dma.delay_max = 20;
    ready_percent = 0;
    reserved_queue[queue] = 1;
    repeat (8) request_fetch(queue, 4);
    wait_tagged(queue);
    waited = 0;
    while (!model.all_returned() && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(20);

    release_log[queue].delete();
    log_releases = 1;
    ready_percent = 100;
    wait_released(queue);
    log_releases = 0;
    for (int i = 12; i < release_log[queue].size(); i++)
      if (release_log[queue][i].released - release_log[queue][i - 1].released != 4)
        error($sformatf("lone queue %0d released %0d cycles after its previous release, expected 4", queue,
                        release_log[queue][i].released - release_log[queue][i - 1].released));
    if (release_log[queue].size() != 32)
      error($sformatf("lone queue %0d released %0d of 32 descriptors", queue, release_log[queue].size()));
    reserved_queue[queue] = 0;
  endtask

  // every queue streams two descriptors alone, one queue after another
  // The two descriptors land in one beat, and the next queue lands 7 cycles later, after the W1
  // of this queue's second pick. In the W1 cycle of each pick the queue is the only request and is
  // still ready, so the wrap search must leave out the pending last grant or pick the same head
  // twice. desc_ready stays high, so the two releases leave exactly four cycles apart.
  task automatic lone_queues();
    int queues[$];
    int pairs;
    int queue;
    bit landed;

    pairs = dma.pair_percent;
    dma.auto_permit = 0;
    dma.in_order = 1;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    ready_percent = 100;
    for (int q = 0; q < QUEUES; q++)
      queues.push_back(q);
    queues.shuffle();
    foreach (queues[i]) begin
      release_log[queues[i]].delete();
      request_fetch(queues[i], 2);
    end

    log_releases = 1;
    foreach (queues[i]) begin
      queue = queues[i];
      wait_tagged(queue);
      void'(dma.permit_queue(queue));
      landed = 0;
      for (int waited = 0; !landed && waited < 100; waited++) begin
        cycles(1);
        landed = model.rings[queue].size() < 2 || model.rings[queue][1].returned >= 0;
      end
      if (!landed)
        error($sformatf("lone queue %0d not returned after 100 cycles", queue));
      cycles(6);
    end
    wait_drained(400);
    log_releases = 0;

    foreach (queues[i]) begin
      queue = queues[i];
      if (release_log[queue].size() != 2)
        error($sformatf("lone queue %0d released %0d of 2 descriptors", queue, release_log[queue].size()));
      else if (release_log[queue][1].released - release_log[queue][0].released != 4)
        error($sformatf("lone queue %0d released %0d cycles after its previous release, expected 4", queue,
                        release_log[queue][1].released - release_log[queue][0].released));
    end
    dma.auto_permit = 1;
    dma.in_order = 0;
    dma.pair_percent = pairs;
  endtask

  // one queue in every group, one descriptor each, at position shift of the group plus its number
  // Six single-descriptor queues in group 31 land first and fill the output skid, so no queue is
  // picked before all have landed and every release after them is checked. Over the 16 shifts each
  // queue is picked right after a queue of the group below.
  task automatic group_sweep(int shift);
    int fillers[$];
    int waited;

    dma.auto_permit = 0;
    dma.in_order = 0;
    dma.delay_min = 0;
    dma.delay_max = 4;
    ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      fillers.push_back(16 * 31 + (shift + i) % 16);
      request_fetch(fillers[i], 1);
    end
    for (int group = 0; group < 32; group++)
      request_fetch(16 * group + (group + shift) % 16, 1);
    wait_all_tagged(400);
    foreach (fillers[i])
      void'(dma.permit_queue(fillers[i]));
    cycles(40);
    void'(dma.permit_all());
    waited = 0;
    while (!model.all_returned() && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(20);

    sweep_last = -1;
    sweep_seen = 0;
    sweep_check = 1;
    ready_percent = 100;
    wait_drained(400);
    sweep_check = 0;
    if (sweep_seen != 38)
      error($sformatf("group sweep %0d released %0d of 38 descriptors", shift, sweep_seen));
    dma.auto_permit = 1;
  endtask

  // queues 0 to 3 stream while the lone descriptors of higher queues land, two in a beat
  // With four queues streaming, W4 hands each of them back to the arbiter as a late request, and
  // the queues that land above them wait through those late requests until the pick wraps. A pair
  // whose lower queue leaves exactly 9 cycles after its return was picked at once, the upper queue
  // right behind it, so neither waited. Both land again in a later round, and the gap before the
  // next landing grows by a cycle to move them off that phase. The streaming queues are filled for
  // about one and a half releases each per lander. Pacing delays are 0.
  task automatic late_heads(ref int landers[$], ref int retry[$]);
    int streaming[$];
    int chosen[$];
    int pair[$];
    int pairs;
    int pending;
    int gap;
    int waited;
    int lowest;
    longint latency;

    streaming = '{0, 1, 2, 3};
    pairs = dma.pair_percent;
    dma.auto_permit = 0;
    dma.in_order = 0;
    dma.delay_min = 0;
    dma.delay_max = 4;
    dma.pair_percent = 100;
    ready_percent = 0;
    while (landers.size() > 0 && chosen.size() < 96)
      chosen.push_back(landers.pop_front());
    foreach (streaming[i])
      repeat (4 + (3 * chosen.size() + 7) / 8) request_fetch(streaming[i], 4);
    foreach (chosen[i])
      request_fetch(chosen[i], 1);
    wait_all_tagged(2000);
    foreach (streaming[i])
      void'(dma.permit_queue(streaming[i]));
    waited = 0;
    while (dma.permitted() > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(20);

    arbiter_queues = streaming;
    foreach (chosen[i])
      arbiter_queues.push_back(chosen[i]);
    arbiter_queues.sort();
    arbiter_last = -1;
    arbiter_seen = 0;
    arbiter_check = 1;
    log_releases = 1;
    ready_percent = 100;
    waited = 0;
    while (arbiter_seen < 12 && waited < 400) begin
      cycles(1);
      waited++;
    end

    gap = 1;
    while (chosen.size() > 0) begin
      lowest = QUEUES;
      foreach (streaming[i])
        if (model.rings[streaming[i]].size() < lowest)
          lowest = model.rings[streaming[i]].size();
      if (lowest < 8)
        break;
      pair.delete();
      while (pair.size() < 2 && chosen.size() > 0)
        pair.push_back(chosen.pop_front());
      pair.sort();
      foreach (pair[i]) begin
        release_log[pair[i]].delete();
        void'(dma.permit_queue(pair[i]));
      end
      waited = 0;
      do begin
        cycles(1);
        waited++;
        pending = 0;
        foreach (pair[i])
          if (release_log[pair[i]].size() == 0)
            pending++;
      end while (pending > 0 && waited < 100);
      if (pending > 0) begin
        error($sformatf("late heads of queues %p not released after %0d cycles", pair, waited));
        break;
      end
      latency = release_log[pair[0]][0].released - release_log[pair[0]][0].returned;
      if (latency <= 9) begin
        foreach (pair[i])
          retry.push_back(pair[i]);
        gap++;
      end
      else
        late_waited += pair.size();
      cycles(gap % 4);
    end
    foreach (chosen[i])
      landers.push_back(chosen[i]);

    void'(dma.permit_all());
    wait_drained(1000);
    arbiter_check = 0;
    log_releases = 0;
    dma.auto_permit = 1;
    dma.pair_percent = pairs;
  endtask

  // every queue, then one in every group and a few more
  task automatic test_round_robin();
    int queues[$];
    int retry[$];
    int queue;
    for (int q = 0; q < QUEUES; q++)
      queues.push_back(q);
    round_robin(queues, 1, 2, 400);
    queues.delete();
    for (int group = 0; group < 32; group++)
      queues.push_back(16 * group + $urandom_range(15));
    while (queues.size() < 40) begin
      queue = $urandom_range(QUEUES - 1);
      foreach (queues[i])
        if (queues[i] == queue)
          queue = -1;
      if (queue >= 0)
        queues.push_back(queue);
    end
    round_robin(queues, 2, 4, 150);
    lone_queue(0);
    lone_queues();
    for (int shift = 0; shift < 16; shift++)
      group_sweep(shift);

    // every queue above the four streaming ones lands once while they stream
    queues.delete();
    for (int q = 4; q < QUEUES; q++)
      queues.push_back(q);
    queues.shuffle();
    late_waited = 0;
    for (int round = 0; round < 40 && (queues.size() > 0 || retry.size() > 0); round++) begin
      if (queues.size() == 0) begin
        queues = retry;
        retry.delete();
      end
      late_heads(queues, retry);
    end
    $display("NOTE %0d landed heads waited through late requests, %0d did not", late_waited,
             queues.size() + retry.size());
    if (late_waited != QUEUES - 4)
      error($sformatf("only %0d of %0d landed heads waited through late requests", late_waited, QUEUES - 4));
  endtask

  // ring order under random return order, lanes and delays
  task automatic test_order();
    test_round_robin();
    dma.tag_ready_percent = 70;
    dma.delay_min = 1;
    dma.delay_max = 80;
    dma.pair_percent = 60;
    dma.beat_percent = 85;
    ready_percent = 75;
    fetch_percent = 80;
    occ_random_on = 1;
    random_span = QUEUES;
    random_limit = 400;
    random_percent = 60;
    random_on = 1;
    cycles(1500);

    // few queues, so appends to one queue follow each other
    random_base = $urandom_range(QUEUES - 1);
    random_span = 6;
    random_limit = 160;
    random_percent = 100;
    fetch_percent = 100;
    cycles(1000);

    random_span = QUEUES;
    random_limit = 600;
    dma.delay_max = 200;
    cycles(1000);
    finish_traffic();
  endtask

  // beat to desc_valid for heads of due, otherwise idle queues
  task automatic test_latency();
    int queue;
    int count;
    int head;
    int next;
    int queues[$];
    longint start;
    longint last;
    release_t first;
    release_t second;

    dma.auto_permit = 0;
    dma.in_order = 1;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    ready_percent = 100;
    log_releases = 1;
    cycles(20);

    // head alone, head after its successor, head then successor
    for (int trial = 0; trial < 36; trial++) begin
      queue = idle_queue();
      count = trial % 3 == 0 ? 2 : 1;
      release_log[queue].delete();
      request_fetch(queue, count);
      wait_tagged(queue);
      cycles(12);
      if (count == 2 && trial % 2 == 0) begin
        void'(dma.permit_slot(model.rings[queue][1].slot));
        cycles(12);
        void'(dma.permit_slot(model.head_slot(queue)));
        wait_released(queue);
        first = release_log[queue][0];
        second = release_log[queue][1];
        note_latency(first.released, first.returned);
        if (second.released > first.released + LATENCY_LIMIT)
          error($sformatf("queue %0d: landed successor left %0d cycles after its head", queue,
                          second.released - first.released));
      end
      else begin
        void'(dma.permit_slot(model.head_slot(queue)));
        if (count == 2) begin
          for (int waited = 0; release_log[queue].size() == 0 && waited < 400; waited++)
            cycles(1);
          cycles(12);
          void'(dma.permit_slot(model.head_slot(queue)));
        end
        wait_released(queue);
        foreach (release_log[queue][i])
          note_latency(release_log[queue][i].released, release_log[queue][i].returned);
      end
    end

    // successor lands around the cycle in which its head leaves
    for (int offset = 0; offset <= 12; offset++) begin
      queue = idle_queue();
      release_log[queue].delete();
      request_fetch(queue, 2);
      wait_tagged(queue);
      cycles(12);
      head = model.rings[queue][0].slot;
      next = model.rings[queue][1].slot;
      void'(dma.permit_slot(head));
      cycles(offset);
      void'(dma.permit_slot(next));
      wait_released(queue);
      first = release_log[queue][0];
      second = release_log[queue][1];
      note_latency(first.released, first.returned);
      if (second.returned > first.released)
        note_latency(second.released, second.returned);
      else if (second.released > second.returned + LATENCY_LIMIT + 1 && second.released > first.released + LATENCY_LIMIT)
        error($sformatf("queue %0d: successor returned %0d cycles after its head left at %0d cycles", queue,
                        second.returned - first.returned, second.released - second.returned - 1));
    end

    // many heads at once
    for (int i = 0; i < 24; i++) begin
      queue = idle_queue();
      queues.push_back(queue);
      request_fetch(queue, 1);
    end
    wait_all_tagged(400);
    cycles(12);
    start = cycle;
    void'(dma.permit_all());
    wait_drained(400);
    last = 0;
    foreach (queues[i])
      if (release_log[queues[i]].size() > 0 && release_log[queues[i]][0].released > last)
        last = release_log[queues[i]][0].released;
    if (last - start > 48)
      error($sformatf("24 heads returned together took %0d cycles to leave", last - start));

    figure("release_latency_cycles", latency_worst);
    $display("NOTE %0d head returns measured", latency_count);
    if (latency_count == 0)
      error("no release latency measured");
    if (latency_worst > LATENCY_LIMIT)
      error($sformatf("release latency reached %0d cycles, limit %0d", latency_worst, LATENCY_LIMIT));
    log_releases = 0;
    free_queues();
    finish_traffic();
  endtask

  // sustained release with many deep queues
  task automatic test_workload();
    logic [31:0] value;
    for (int i = 0; i < 12; i++)
      deep_queues.push_back(idle_queue());
    deep_target = 24;
    dma.delay_min = 2;
    dma.delay_max = 24;
    dma.pair_percent = 70;
    ready_percent = 100;
    occ_random_on = 1;
    deep_on = 1;
    cycles(400);

    start_window();
    background_reads = 1;
    fork
      while (background_reads) begin
        forked_access(0, 12'h004, 0);
        forked_access(0, 12'h088, 0);
      end
    join_none
    cycles(4000);
    measure_on = 0;
    background_reads = 0;
    while (apb.busy)
      cycles(1);

    figure("release_permille", window_permille());
    $display("NOTE %0d releases in %0d cycles with four or more eligible queues", window_releases, window_cycles);
    if (window_cycles < 2000)
      error($sformatf("only %0d cycles with four or more eligible queues", window_cycles));
    else if (window_permille() < 1000)
      error($sformatf("%0d releases in %0d cycles with four or more eligible queues", window_releases, window_cycles));
    deep_queues.delete();
    free_queues();
    finish_traffic();
    four_queues();
    finish_traffic();
  endtask

  // exactly four deep queues, all landed before desc_ready rises, pacing off
  // With only four queues ready, any extra cycle between a queue's pick and its next pick
  // shows as a lost release, which more queues would hide.
  task automatic four_queues();
    int queues[$];
    int waited;

    reg_write(12'h000, 0);
    dma.delay_min = 1;
    dma.delay_max = 20;
    ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      queues.push_back(idle_queue());
      repeat (four_queue_depth / 4) request_fetch(queues[i], 4);
    end
    wait_all_tagged(4000);
    waited = 0;
    while (!model.all_returned() && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000)
      error("bench: descriptors of the four queues still not returned");
    cycles(20);
    if (model.outstanding != 4 * four_queue_depth)
      error($sformatf("bench: %0d descriptors held before the four-queue window", model.outstanding));

    eligible_most = 4;
    start_window();
    ready_percent = 100;
    wait_drained(2000);
    measure_on = 0;

    figure("four_queue_permille", window_permille());
    $display("NOTE %0d releases in %0d cycles with exactly four eligible queues", window_releases, window_cycles);
    if (window_cycles < 3 * four_queue_depth)
      error($sformatf("only %0d cycles with exactly four eligible queues", window_cycles));
    else if (window_permille() < 1000)
      error($sformatf("%0d releases in %0d cycles with exactly four eligible queues", window_releases,
                      window_cycles));

    // the same four queues refilled while they release
    deep_queues = queues;
    deep_target = 24;
    deep_on = 1;
    cycles(150);
    start_window();
    cycles(600);
    measure_on = 0;
    deep_on = 0;
    deep_queues.delete();
    eligible_most = QUEUES;

    figure("four_queue_refill_permille", window_permille());
    $display("NOTE %0d releases in %0d cycles with exactly four eligible queues while they refill", window_releases,
             window_cycles);
    if (window_cycles < 500)
      error($sformatf("only %0d cycles with exactly four eligible queues while they refill", window_cycles));
    else if (window_permille() < 1000)
      error($sformatf("%0d releases in %0d cycles with exactly four eligible queues while they refill",
                      window_releases, window_cycles));
    wait_drained(2000);
    reg_write(12'h000, 1);
    free_queues();
  endtask

  // two-lane beats into one bank while other banks release
  task automatic test_burst();
    int burst_queues[$];
    int stream_queues[$];
    int bank;
    int count;
    int queue;
    int waited;

    dma.auto_permit = 0;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    dma.beat_percent = 100;
    ready_percent = 0;
    for (int i = 0; i < 8; i++)
      burst_queues.push_back(idle_queue());
    for (int i = 0; i < 12; i++)
      stream_queues.push_back(idle_queue());
    foreach (burst_queues[i])
      repeat (16) request_fetch(burst_queues[i], 4);
    foreach (stream_queues[i])
      repeat (2) request_fetch(stream_queues[i], 4);
    wait_all_tagged(3000);

    // stream queues land up to their first slot in the burst bank, chosen to leave the longest streams
    bank = 0;
    count = -1;
    for (int candidate = 0; candidate < 4; candidate++) begin
      int length;
      length = 0;
      foreach (stream_queues[i])
        for (int j = 0; j < model.rings[stream_queues[i]].size() && model.rings[stream_queues[i]][j].slot % 4 != candidate; j++)
          length++;
      if (length > count) begin
        count = length;
        bank = candidate;
      end
    end
    foreach (stream_queues[i]) begin
      queue = stream_queues[i];
      for (int j = 0; j < model.rings[queue].size(); j++) begin
        if (model.rings[queue][j].slot % 4 == bank)
          break;
        void'(dma.permit_slot(model.rings[queue][j].slot));
      end
    end
    waited = 0;
    while ((dma.permitted() > 0 || dma.credits != credit_capacity || cycle - last_credit_cycle < 20) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000)
      error("engine credits did not refill before the burst");

    // heads of the burst queues stay out, so the walker never reads the burst bank
    count = 0;
    foreach (burst_queues[i]) begin
      queue = burst_queues[i];
      for (int j = 1; j < model.rings[queue].size(); j++)
        if (model.rings[queue][j].slot % 4 == bank) begin
          void'(dma.permit_slot(model.rings[queue][j].slot));
          count++;
        end
    end
    burst_bank = bank;
    burst_run = 0;
    burst_beats = -1;
    burst_releases = 0;
    burst_measure = 1;
    ready_percent = 100;
    waited = 0;
    while (burst_measure && waited < 400) begin
      cycles(1);
      waited++;
    end
    burst_measure = 0;

    figure("burst_beats", burst_beats);
    $display("NOTE %0d slots of bank %0d offered, %0d released from other banks during the burst", count, bank,
             burst_releases);
    if (burst_beats < 4 * wrq_depth)
      error($sformatf("burst of two-lane beats into one bank ended after %0d beats, expected at least %0d", burst_beats,
                      4 * wrq_depth));
    if (!burst_starved && burst_beats < count / 2)
      error("burst ended without a credit stall");
    if (burst_releases < 8)
      error($sformatf("only %0d releases from other banks during the burst", burst_releases));
    free_queues();
    finish_traffic();
    bank_rotation();
  endtask

  // heads of one bank returned two a beat while the walker reads that bank
  // Every write of the bank readies one queue and W0 picks one a cycle, so the queues leave in the
  // order of their writes. The rotation then lets at most one round of the pool, less the entry
  // itself, overtake a descriptor.
  task automatic bank_rotation();
    int singles[$];
    int heads[$];
    int passed;
    int worst;
    int waited;

    dma.auto_permit = 0;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    dma.beat_percent = 100;
    ready_percent = 100;
    for (int i = 0; i < 384; i++) begin
      singles.push_back(idle_queue());
      request_fetch(singles[i], 1);
    end
    wait_all_tagged(3000);

    for (int bank = 0; bank < 4; bank++) begin
      heads.delete();
      foreach (singles[i])
        if (model.head_slot(singles[i]) % 4 == bank) begin
          heads.push_back(singles[i]);
          release_log[singles[i]].delete();
        end
      log_releases = 1;
      foreach (heads[i])
        void'(dma.permit_slot(model.head_slot(heads[i])));
      waited = 0;
      foreach (heads[i])
        while (model.rings[heads[i]].size() > 0 && waited < 4000) begin
          cycles(1);
          waited++;
        end
      log_releases = 0;
      if (waited >= 4000) begin
        error($sformatf("bank %0d heads not released", bank));
        break;
      end

      worst = 0;
      foreach (heads[i]) begin
        passed = 0;
        foreach (heads[j])
          if (release_log[heads[j]][0].returned > release_log[heads[i]][0].returned
              && release_log[heads[j]][0].released < release_log[heads[i]][0].released)
            passed++;
        if (passed > worst)
          worst = passed;
      end
      $display("NOTE %0d heads in bank %0d, at most %0d overtaken by later returns", heads.size(), bank, worst);
      if (worst > 4 * wrq_depth + 5)
        error($sformatf("a head in bank %0d was overtaken by %0d later returns, one round of the pool allows %0d",
                        bank, worst, 4 * wrq_depth + 5));
    end
    free_queues();
    finish_traffic();
  endtask

  // single-lane beats, many more than the pool holds
  task automatic test_single();
    int waited;
    dma.single_lane = 1;
    dma.delay_min = 1;
    dma.delay_max = 40;
    dma.tag_ready_percent = 90;
    ready_percent = 90;
    random_base = $urandom_range(QUEUES - 1);
    random_span = 64;
    random_limit = 300;
    random_percent = 70;
    random_on = 1;
    waited = 0;
    while (model.return_count < 900 && waited < 30000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 30000)
      error($sformatf("only %0d single-lane returns in %0d cycles", model.return_count, waited));
    $display("NOTE %0d single-lane beats", dma.beats);
    finish_traffic();
  endtask

  // desc_ready low for a few cycles at full rate, tag_ready held low
  task automatic test_backpressure();
    int lows[3] = '{1, 3, 8};
    longint mark;
    longint taken;
    longint total;
    longint measured;

    for (int i = 0; i < 8; i++)
      deep_queues.push_back(idle_queue());
    deep_target = 24;
    dma.delay_min = 2;
    dma.delay_max = 20;
    dma.pair_percent = 70;
    ready_percent = 100;
    deep_on = 1;
    cycles(200);

    total = 0;
    measured = 0;
    for (int round = 0; round < 3; round++)
      foreach (lows[i]) begin
        cycles(60);
        ready_low_cycles = lows[i];
        cycles(lows[i]);
        mark = release_total;
        cycles(32);
        taken = release_total - mark;
        total += taken;
        measured += 32;
        if (taken < 30)
          error($sformatf("%0d releases in the 32 cycles after desc_ready was low for %0d", taken, lows[i]));
      end
    figure("recovery_permille", total * 1000 / measured);

    dma.tag_hold_cycles = 1;
    cycles(50);
    dma.tag_hold_cycles = 4;
    cycles(50);
    dma.tag_hold_cycles = 40;
    cycles(100);
    ready_low_cycles = 100;
    cycles(150);
    ready_percent = 50;
    dma.tag_ready_percent = 60;
    cycles(500);
    ready_percent = 100;
    dma.tag_ready_percent = 100;
    deep_queues.delete();
    free_queues();
    finish_traffic();
  endtask

  // release spacing against the level-to-delay table
  task automatic test_pacing();
    int delays[16] = '{0, 1, 2, 3, 4, 6, 8, 11, 14, 17, 20, 23, 26, 29, 31, 5};
    int paced[$];
    int several[$];

    for (int i = 0; i < 16; i++)
      reg_write(12'h040 + 4 * i, delays[i]);
    for (int i = 0; i < 16; i++) begin
      paced.push_back(idle_queue());
      request_occupancy(paced[i], i);
    end
    while (occ_pending.size() > 0)
      cycles(1);
    cycles(20);

    // one descriptor at a time, levels changing
    model.pacing_check = 1;
    dma.delay_min = 1;
    dma.delay_max = 3;
    ready_percent = 100;
    refill_queues = paced;
    refill_max = 1;
    refill_on = 1;
    level_change_on = 1;
    cycles(1800);
    level_change_on = 0;
    refill_on = 0;
    wait_drained(3000);

    // several descriptors per queue
    for (int i = 0; i < 4; i++) begin
      several.push_back(idle_queue());
      request_occupancy(several[i], 3);
    end
    while (occ_pending.size() > 0)
      cycles(1);
    cycles(20);
    foreach (several[i])
      request_fetch(several[i], 4);
    wait_drained(3000);

    // pacing off, then a shorter wheel period
    reg_write(12'h000, 0);
    refill_on = 1;
    cycles(600);
    refill_on = 0;
    wait_drained(3000);
    reg_write(12'h000, 1);
    reg_write(12'h008, 5);
    refill_on = 1;
    cycles(800);
    refill_on = 0;
    wait_drained(3000);

    $display("NOTE %0d release gaps checked against the wheel", model.gaps_checked);
    if (model.gaps_checked < 150)
      error($sformatf("only %0d release gaps checked", model.gaps_checked));
    model.pacing_check = 0;
    refill_queues.delete();
    free_queues();
    finish_traffic();
  endtask

  // wheel pointer against the cycles since the core left reset
  task automatic check_wheel(logic [31:0] status, longint start, longint finish, int period);
    longint low;
    longint high;
    int offset;
    low = (start - reset_exit_cycle) / period;
    high = (finish - reset_exit_cycle + 2) / period;
    offset = (int'(status[20:16]) - int'(low % 32) + 32) % 32;
    if (offset > high - low)
      error($sformatf("WHEEL_PTR reads %0d, expected %0d to %0d", status[20:16], low % 32, high % 32));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first;
    bit failed;
    bit done;
    int unmapped[13] = '{12'h00c, 12'h010, 12'h03c, 12'h094, 12'h098, 12'h0a0, 12'h0c0, 12'h0fc, 12'h100,
                         12'h440, 12'h840, 12'hc80, 12'hffc};
    int queue;

    // reset values
    cycles(50);
    reg_expect(12'h000, 32'h1, "CTRL");
    reg_expect(12'h008, 32'h000f, "WHEEL_GRAN");
    for (int i = 0; i < 16; i++)
      reg_expect(12'h040 + 4 * i, 0, $sformatf("DELAY[%0d]", i));
    reg_read(12'h004, value);
    check_wheel(value, apb.start_cycle, apb.end_cycle, 16);
    if (value[10:0] != 11'd1024 || value[28:24] != 5'(credit_capacity) || (value & ~32'h1f1f_07ff) != 0)
      error($sformatf("STATUS reads 0x%08x after reset, credits %0d", value, credit_capacity));
    check_counters();
    reg_expect(12'h090, 0, "WAKEUP_COUNT");

    // read and write
    reg_write(12'h000, 0);
    reg_expect(12'h000, 0, "CTRL");
    reg_write(12'h000, 32'hffff_fffd);
    reg_expect(12'h000, 1, "CTRL");
    reg_write(12'h000, 32'hffff_fffc);
    reg_expect(12'h000, 0, "CTRL");
    reg_write(12'h000, 1);
    reg_write(12'h008, 32'hffff_ffff);
    reg_expect(12'h008, 32'h0000_ffff, "WHEEL_GRAN");
    reg_write(12'h008, 32'h5a5a);
    reg_expect(12'h008, 32'h5a5a, "WHEEL_GRAN");
    reg_write(12'h008, 32'hffff_a5a5);
    reg_expect(12'h008, 32'ha5a5, "WHEEL_GRAN");
    for (int i = 0; i < 16; i++)
      reg_write(12'h040 + 4 * i, 32'hffff_ffe0 | ((i * 7 + 3) % 32));
    check_mirror();
    for (int i = 0; i < 16; i++)
      reg_write(12'h040 + 4 * i, ~((i * 7 + 3) % 32));
    check_mirror();

    // low address bits are ignored
    reg_write(12'h04f, 32'h0b);
    reg_expect(12'h04c, 32'h0b, "DELAY[3]");
    reg_expect(12'h04d, 32'h0b, "DELAY[3]");
    reg_write(12'h00a, 32'h21);
    reg_expect(12'h008, 32'h21, "WHEEL_GRAN");

    // read-only registers ignore writes without error
    for (int address = 12'h080; address <= 12'h090; address += 4)
      reg_write(address, 32'hffff_ffff);
    reg_write(12'h004, 32'hffff_ffff);
    reg_read(12'h004, value);
    if (value[10:0] != 11'd1024)
      error($sformatf("STATUS reads 0x%08x after a write", value));
    check_counters();
    reg_expect(12'h090, 0, "WAKEUP_COUNT");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb.access(0, unmapped[i][11:0], 0, value, failed, done);
      if (!done || !failed || value != 0)
        error($sformatf("read of unmapped 0x%03x: done %0b pslverr %0b data 0x%08x", unmapped[i], done, failed, value));
      apb.access(1, unmapped[i][11:0], 32'hffff_ffff, value, failed, done);
      if (!done || !failed)
        error($sformatf("write of unmapped 0x%03x: done %0b pslverr %0b", unmapped[i], done, failed));
    end
    apb.access(0, 12'h004, 0, value, failed, done);
    if (!done || failed)
      error("mapped read after unmapped accesses failed");
    check_mirror();

    // counters against the model
    for (int i = 0; i < 16; i++)
      reg_write(12'h040 + 4 * i, 0);
    reg_write(12'h008, 15);
    reg_write(12'h000, 32'h3);
    reg_expect(12'h000, 1, "CTRL");
    check_counters();
    reg_expect(12'h090, 0, "WAKEUP_COUNT");
    dma.delay_min = 1;
    dma.delay_max = 50;
    dma.single_lane = 1;
    ready_percent = 80;
    random_span = QUEUES;
    random_limit = 200;
    random_percent = 60;
    random_on = 1;
    while (model.fetch_count < 150)
      cycles(1);
    dma.single_lane = 0;
    finish_traffic();

    // one wakeup for each head that lands after its append
    reg_write(12'h000, 32'h3);
    dma.auto_permit = 0;
    dma.delay_min = 0;
    dma.delay_max = 0;
    for (int i = 0; i < 10; i++) begin
      queue = idle_queue();
      request_fetch(queue, 1);
      wait_tagged(queue);
      cycles(20);
      void'(dma.permit_queue(queue));
      wait_released(queue);
    end
    cycles(20);
    reg_expect(12'h090, 10, "WAKEUP_COUNT");
    check_counters();
    dma.auto_permit = 1;

    // wheel pointer rate
    reg_write(12'h008, 255);
    cycles(10);
    reg_read(12'h004, first);
    cycles(256 * 6);
    reg_read(12'h004, value);
    if ((int'(value[20:16]) - int'(first[20:16]) + 32) % 32 < 5 || (int'(value[20:16]) - int'(first[20:16]) + 32) % 32 > 7)
      error($sformatf("WHEEL_PTR moved from %0d to %0d in %0d cycles with WHEEL_GRAN 255", first[20:16],
                      value[20:16], 256 * 6));
    reg_write(12'h008, 15);
    free_queues();
    finish_traffic();
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    bit failed;
    bit done;
    int queue;

    reg_write(12'h054, 9);
    reg_write(12'h008, 32'h33);
    reg_write(12'h000, 0);
    dma.delay_min = 1;
    dma.delay_max = 60;
    dma.tag_ready_percent = 80;
    dma.beat_percent = 90;
    ready_percent = 80;
    occ_random_on = 1;
    random_span = 128;
    random_limit = 300;
    random_percent = 60;
    random_on = 1;
    cycles(800);

    // long reset that starts while a write is outstanding
    fork
      forked_access(1, 12'h058, 32'h11);
    join_none
    cycles(16);
    set_reset(0);
    cycles(150);
    set_reset(1);
    while (apb.busy)
      cycles(1);
    if (!forked_done)
      error("write outstanding at the core reset did not complete");
    else if (!forked_failed && apb.end_cycle > reset_enter_cycle + 40)
      error("write outstanding at the core reset ended without pslverr long after the reset began");
    while (core_in_reset)
      cycles(1);
    cycles(40);
    reg_expect(12'h058, 0, "DELAY[6]");
    reg_expect(12'h054, 0, "DELAY[5]");
    reg_expect(12'h008, 32'h000f, "WHEEL_GRAN");
    reg_expect(12'h000, 1, "CTRL");
    cycles(400);

    // long reset with accesses started inside it and a fetch waiting at its end
    reg_write(12'h054, 9);
    set_reset(0);
    while (!core_in_reset)
      cycles(1);
    queue = idle_queue();
    request_fetch(queue, 3);
    request_occupancy(queue, 5);
    cycles(32);
    apb.access(0, 12'h000, 0, value, failed, done);
    if (!done || !failed || value != 0)
      error($sformatf("read during the core reset: done %0b pslverr %0b data 0x%08x", done, failed, value));
    apb.access(1, 12'h008, 32'h77, value, failed, done);
    if (!done || !failed)
      error($sformatf("write during the core reset: done %0b pslverr %0b", done, failed));
    if (fetch_pending.size() == 0 || !fetch_valid)
      error("bench: no fetch waiting at the end of the reset");
    set_reset(1);
    apb.access(0, 12'h054, 0, value, failed, done);
    if (!done)
      error("read in the first cycle after the core reset did not complete");
    else if (!failed && value != 0)
      error($sformatf("DELAY[5] reads 0x%08x right after the core reset", value));
    while (core_in_reset)
      cycles(1);
    cycles(40);
    reg_expect(12'h000, 1, "CTRL");
    reg_expect(12'h008, 32'h000f, "WHEEL_GRAN");
    reg_expect(12'h054, 0, "DELAY[5]");
    free_queues();
    cycles(600);

    // one-cycle reset while desc_valid and tag_valid wait
    ready_percent = 0;
    dma.tag_hold_cycles = 40;
    cycles(20);
    if (!desc_valid && !tag_valid)
      $display("NOTE no valid output waiting at the short reset");
    set_reset(0);
    set_reset(1);
    cycles(30);
    if (core_in_reset)
      error("core still in reset 30 cycles after a one-cycle reset");
    ready_percent = 80;
    cycles(600);

    // five-cycle reset during a return burst, with a read started at it
    dma.beat_percent = 100;
    dma.delay_min = 0;
    dma.delay_max = 5;
    cycles(300);
    set_reset(0);
    fork
      forked_access(0, 12'h080, 0);
    join_none
    cycles(4);
    set_reset(1);
    cycles(1);
    while (apb.busy)
      cycles(1);
    if (!forked_done)
      error("read started with the short core reset did not complete");
    cycles(400);
    if (resets_seen != 4)
      error($sformatf("%0d core resets seen on ret_enable, expected 4", resets_seen));
    finish_traffic();
  endtask

  // apb reset alone, abandoning an access
  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit failed;
    bit done;
    bit write;
    int phase;
    int hold;
    int holds[3] = '{1, 2, 5};

    dma.delay_min = 1;
    dma.delay_max = 40;
    ready_percent = 80;
    random_span = 256;
    random_limit = 200;
    random_percent = 50;
    random_on = 1;
    reg_write(12'h048, 32'h15);
    reg_write(12'h008, 32'h21);
    reg_write(12'h000, 0);
    reg_write(12'h05c, 32'h03);

    for (int variant = 0; variant < 6; variant++) begin
      write = variant % 2 == 0;
      phase = variant % 3;
      hold = holds[variant / 2];
      old_value = model.delay_table[7];
      new_value = 32'h10 + variant;
      fork
        forked_access(write, 12'h05c, new_value);
      join_none
      @(posedge apb_clk);
      while (!apb_psel)
        @(posedge apb_clk);
      repeat (phase)
        @(posedge apb_clk);
      apb.abort = 1;
      @(negedge apb_clk);
      apb_rst_n = 0;
      for (int i = 0; i < hold; i++) begin
        @(negedge apb_clk);
        if (i >= 2 && apb_pready)
          error("apb_pready high during the APB reset");
      end
      apb_rst_n = 1;
      apb.abort = 0;

      // first access after the reset
      apb.access(0, 12'h048, 0, value, failed, done);
      if (!done || failed || value != 32'h15)
        error($sformatf("first read after the APB reset: done %0b pslverr %0b data 0x%08x, expected 0x15", done, failed, value));
      if (forked_done && write && !forked_failed)
        old_value = new_value;
      reg_read(12'h05c, value);
      if (value != old_value && !(write && value == new_value))
        error($sformatf("DELAY[7] reads 0x%08x after an abandoned %s, expected 0x%08x%s", value,
                        write ? "write" : "read", old_value, write ? " or the written value" : ""));
      model.delay_table[7] = value[4:0];
      reg_expect(12'h008, 32'h21, "WHEEL_GRAN");
      reg_expect(12'h000, 0, "CTRL");
    end

    // reset while idle
    @(negedge apb_clk);
    apb_rst_n = 0;
    repeat (3)
      @(negedge apb_clk);
    apb_rst_n = 1;
    reg_write(12'h060, 32'h1e);
    reg_expect(12'h060, 32'h1e, "DELAY[8]");
    check_mirror();
    finish_traffic();

    // one-edge reset with the core idle
    apb_reset_phases();
  endtask

  // apb edges from the next one on: the edge that starts the last setup phase, the first edge with
  // apb_rst_n high after a low one, and the edges that complete an access
  task automatic watch_apb(int count, output int setup, output int first, output int ready,
                           output int readies);
    bit reset_seen;
    setup = -1;
    first = -1;
    ready = -1;
    readies = 0;
    reset_seen = 0;
    for (int i = 1; i <= count; i++) begin
      @(posedge apb_clk);
      if (!apb_rst_n)
        reset_seen = 1;
      else if (reset_seen && first < 0)
        first = i;
      if (apb_rst_n && apb_psel && !apb_penable)
        setup = i - 1;

      // pready changes on the rising edge, so it is read on the falling one
      @(negedge apb_clk);
      if (apb_pready) begin
        readies++;
        if (ready < 0)
          ready = i + 1;
      end
    end
  endtask

  // access to DELAY[5] whose setup phase starts lead edges before the one that starts the apb
  // reset, abandoned by apb_rst_n low at one edge, then a read of DELAY[6] set up at edge f + delay
  task automatic apb_reset_edge(bit write, int lead, int delay);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit failed;
    bit done;
    int setup;
    int first;
    int ready;
    int readies;
    string kind;

    kind = write ? "write" : "read";
    old_value = model.delay_table[5];
    new_value = old_value ^ 32'h1e;
    fork
      forked_access(write, 12'h054, new_value);
    join_none
    @(negedge apb_clk);
    apb.abort = 1;
    repeat (lead)
      @(negedge apb_clk);
    apb_rst_n = 0;

    // reset sampled low at one edge only
    fork
      watch_apb(14, setup, first, ready, readies);
      begin
        @(negedge apb_clk);
        apb_rst_n = 1;
      end
      begin
        repeat (2)
          @(posedge apb_clk);
        apb.abort = 0;
        repeat (delay)
          @(posedge apb_clk);
        apb.access(0, 12'h058, 0, value, failed, done);
      end
    join
    if (first != 2 || setup != first + delay)
      error($sformatf("bench: apb_rst_n high from edge %0d, setup at edge %0d, expected 2 and %0d", first,
                      setup, 2 + delay));
    if (!done || failed || value != 9)
      error($sformatf("read set up at f + %0d after a one-edge APB reset during a %s: done %0b pslverr %0b data 0x%08x, expected 0x9",
                      delay, kind, done, failed, value));
    if (readies != 1 || ready < first + 8 || ready > first + 10)
      error($sformatf("read set up at f + %0d after a one-edge APB reset during a %s: apb_pready high at %0d edges, the first at f + %0d, expected one at f + 8 to f + 10",
                      delay, kind, readies, ready - first));

    // abandoned access, read back in 6 or 7 cycles
    fork
      watch_apb(9, setup, first, ready, readies);
      reg_read(12'h054, value);
    join
    if (readies != 1 || ready - setup < 6 || ready - setup > 7)
      error($sformatf("read of DELAY[5]: apb_pready high at %0d edges, the first %0d after the setup, expected one after 6 or 7",
                      readies, ready - setup));
    if (value != old_value && !(write && value == new_value))
      error($sformatf("DELAY[5] reads 0x%08x after an abandoned %s, expected 0x%08x%s", value, kind,
                      old_value, write ? " or the written value" : ""));
    model.delay_table[5] = value[4:0];
  endtask

  // eight apb_clk phases spread over one clk period
  task automatic apb_reset_phases();
    int shift;
    int target;

    reg_write(12'h054, 32'h15);
    reg_write(12'h058, 32'h09);
    shift = 0;
    for (int phase = 0; phase < 8; phase++) begin
      target = 156 * phase + $urandom_range(155);
      @(negedge apb_clk);
      apb_stretch_ns = ((target - shift + 1250) % 1250) / 1000.0;
      shift = target;
      repeat (2)
        @(negedge apb_clk);
      apb_reset_edge(0, 0, phase % 3);
      apb_reset_edge(1, 0, (phase + 1) % 3);
      if (phase % 2 == 1)
        apb_reset_edge(phase % 4 == 1, 1, (phase + 2) % 3);
    end
  endtask

  // list manager cases around a release
  task automatic test_list();
    int queue;
    int head;
    int reused[2];

    dma.auto_permit = 0;
    dma.in_order = 1;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    ready_percent = 100;
    reused[0] = idle_queue();
    reused[1] = idle_queue();

    // append to a one-descriptor queue around its release, one and two appends
    foreach (reused[k])
      for (int offset = -3; offset <= 13; offset++) begin
        queue = offset % 2 == 0 ? reused[k] : idle_queue();
        request_fetch(queue, 1);
        wait_tagged(queue);
        cycles(10);
        head = model.head_slot(queue);
        if (offset < 0) begin
          request_fetch(queue, k == 0 ? 1 : 4);
          cycles(-offset);
          void'(dma.permit_slot(head));
        end
        else begin
          void'(dma.permit_slot(head));
          cycles(offset);
          request_fetch(queue, k == 0 ? 1 : 4);
        end
        wait_tagged(queue);
        void'(dma.permit_queue(queue));
        wait_released(queue);
      end
    free_queues();

    // five appends to empty queues in consecutive cycles while deep queues stream
    dma.auto_permit = 1;
    void'(dma.permit_all());
    dma.in_order = 0;
    dma.delay_min = 1;
    dma.delay_max = 8;
    dma.pair_percent = 70;
    for (int i = 0; i < 6; i++)
      deep_queues.push_back(idle_queue());
    deep_target = 24;
    deep_on = 1;
    cycles(150);
    start_window();
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 5; i++)
        request_fetch(idle_queue(), round % 2 + 1);
      cycles(40);
    end
    measure_on = 0;
    figure("append_permille", window_permille());

    // queues emptying and refilling while more than four stay eligible
    for (int i = 0; i < 12; i++)
      refill_queues.push_back(idle_queue());
    refill_max = 2;
    refill_on = 1;
    cycles(50);
    start_window();
    cycles(1500);
    measure_on = 0;
    figure("refill_permille", window_permille());
    $display("NOTE %0d releases in %0d cycles while queues refill", window_releases, window_cycles);
    if (window_cycles < 1000)
      error($sformatf("only %0d cycles with four or more eligible queues", window_cycles));
    else if (window_permille() < 1000)
      error($sformatf("%0d releases in %0d cycles while queues refill", window_releases, window_cycles));
    refill_on = 0;
    deep_on = 0;
    refill_queues.delete();
    deep_queues.delete();
    free_queues();
    finish_traffic();
    test_rings();
    finish_traffic();
  endtask

  // every slot filled by single fetches, then drained in ring order
  // Each queue gets a head slot, and half of the queues get two more, the first of them with the
  // other parity, so both tail parities are linked. The second fill swaps neighbouring heads and
  // the two halves of queues, so every queue sees both tail parities and every slot ends a ring.
  task automatic test_rings();
    int order[$];
    int heads[$];
    int even_heads[$];
    int odd_heads[$];
    int tails[$];
    int more[$];

    dma.in_order = 0;
    dma.delay_min = 1;
    dma.delay_max = 8;
    dma.pair_percent = 70;
    ready_percent = 100;
    for (int q = 0; q < QUEUES; q++)
      order.push_back(q);
    order.shuffle();

    for (int round = 0; round < 2; round++) begin
      heads.delete();
      even_heads.delete();
      odd_heads.delete();
      tails.delete();
      more.delete();
      for (int k = 0; k < QUEUES; k++)
        heads.push_back(round == 0 ? order[k] : order[k ^ 1]);
      for (int k = 0; k < QUEUES; k++)
        if ((k >> 1) % 2 == round) begin
          if (k % 2 == 0)
            even_heads.push_back(heads[k]);
          else
            odd_heads.push_back(heads[k]);
          more.push_back(heads[k]);
        end
      even_heads.shuffle();
      odd_heads.shuffle();
      more.shuffle();
      for (int j = 0; j < even_heads.size() + odd_heads.size(); j++)
        tails.push_back(j % 2 == 0 ? odd_heads[j / 2] : even_heads[j / 2]);
      foreach (more[i])
        tails.push_back(more[i]);

      dma.auto_permit = 0;
      foreach (heads[i])
        request_fetch(heads[i], 1);
      foreach (tails[i])
        request_fetch(tails[i], 1);
      wait_all_tagged(4000);
      void'(dma.permit_all());
      dma.auto_permit = 1;
      wait_drained(6000);
    end
  endtask

  // two-descriptor fetches back to back, one tag transfer each
  task automatic tag_rate(int targets[$], string name);
    longint mark;
    longint tags;
    longint span;
    cycles(10);
    mark = tag_transfers;
    first_tag_cycle = -1;
    foreach (targets[i])
      request_fetch(targets[i], 2);
    wait_all_tagged(400);
    tags = tag_transfers - mark;
    span = last_tag_cycle - first_tag_cycle + 1;
    figure(name, tags * 1000 / span);
    $display("NOTE %0d two-slot tags in %0d cycles", tags, span);
    if (tags != targets.size())
      error($sformatf("%0d tags for %0d two-descriptor fetches", tags, targets.size()));
    if (span > tags + 2)
      error($sformatf("%0d two-slot tags took %0d cycles", tags, span));
  endtask

  // free map drained to odd slots only
  task automatic test_parity();
    int order[$];
    int queue;
    int freed;
    int taken;
    int waited;
    int targets[$];
    longint mark;
    logic [31:0] value;

    dma.auto_permit = 0;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    ready_percent = 100;

    // both halves free
    for (int i = 0; i < 16; i++)
      targets.push_back(idle_queue());
    tag_rate(targets, "pair_slot_permille");
    void'(dma.permit_all());
    wait_drained(400);
    targets.delete();
    free_queues();
    dma.auto_permit = 0;

    // every slot taken, two per queue
    for (int q = 0; q < QUEUES; q++)
      order.push_back(q);
    order.shuffle();
    foreach (order[i])
      request_fetch(order[i], 2);
    wait_all_tagged(4000);
    reg_read(12'h004, value);
    if (value[10:0] != 0)
      error($sformatf("FREE_SLOTS reads %0d with every slot fetched", value[10:0]));

    // free the even ring heads, then take them back
    freed = 0;
    for (int q = 0; q < QUEUES; q++)
      for (int j = 0; j < model.rings[q].size(); j++) begin
        if (model.rings[q][j].slot % 2 == 1)
          break;
        void'(dma.permit_slot(model.rings[q][j].slot));
        freed++;
      end
    mark = model.release_count + freed;
    waited = 0;
    while (model.release_count < mark && waited < 4000) begin
      cycles(1);
      waited++;
    end
    taken = 0;
    for (int q = 0; taken < freed && q < 4 * QUEUES; q++)
      if (model.rings[q % QUEUES].size() > 0) begin
        request_fetch(q % QUEUES, freed - taken >= 2 ? 2 : 1);
        taken += freed - taken >= 2 ? 2 : 1;
      end
    wait_all_tagged(4000);
    cycles(20);
    reg_read(12'h004, value);
    if (value[10:0] != 0)
      error($sformatf("FREE_SLOTS reads %0d after %0d even slots were fetched again", value[10:0], freed));

    // free the odd ring heads
    freed = 0;
    for (int q = 0; q < QUEUES; q++)
      for (int j = 0; j < model.rings[q].size(); j++) begin
        if (model.rings[q][j].slot % 2 == 0)
          break;
        void'(dma.permit_slot(model.rings[q][j].slot));
        freed++;
      end
    mark = model.release_count + freed;
    waited = 0;
    while (model.release_count < mark && waited < 4000) begin
      cycles(1);
      waited++;
    end
    cycles(20);
    reg_read(12'h004, value);
    if (value[10:0] != 11'(freed))
      error($sformatf("FREE_SLOTS reads %0d with %0d odd slots free", value[10:0], freed));

    // two-slot appends from the odd half, one a cycle
    for (int q = 0; q < QUEUES && targets.size() < 16 && targets.size() < freed / 2; q++)
      if (model.rings[q].size() == 0 || model.tail_slot(q) % 2 == 0)
        targets.push_back(q);
    $display("NOTE %0d odd slots free", freed);
    parity_watch = 1;
    tag_rate(targets, "parity_slot_permille");
    parity_watch = 0;

    // longer fetches while one half is empty, then drain
    for (int i = 0; i < 4; i++) begin
      queue = $urandom_range(QUEUES - 1);
      request_fetch(queue, 4);
    end
    wait_all_tagged(400);
    parity_watch = 1;
    held_back_end();
    held_back_end();
    parity_watch = 0;
    finish_traffic();

    // patterns of free slots in one half, the other half full
    dma.auto_permit = 0;
    dma.delay_min = 0;
    dma.delay_max = 0;
    free_pattern(0, 1);
    free_pattern(0, 2);
    free_pattern(1, 0);
    free_pattern(1, 1);
    free_pattern(1, 2);
    free_pattern(0, 3);
    free_pattern(1, 3);
    free_pattern(0, 4);
    free_pattern(1, 4);
    $display("NOTE %0d allocations checked", model.allocations_checked);
    dma.auto_permit = 1;
    finish_traffic();
  endtask

  // held-back pair that ends its request, then a request of another group
  // With one half empty, the second pair of an empty queue flags a link conflict in A0, so the
  // pair taken next is held back after its request has left. The queue of the same member in the
  // next request's group holds descriptors, so a lookup in that group would link the held-back
  // pair into its ring.
  task automatic held_back_end();
    int first_queue;
    int ending_queue;
    int other_queue;

    first_queue = idle_queue();
    ending_queue = idle_queue();
    other_queue = -1;
    for (int g = 1; g < 32 && other_queue < 0; g++)
      if (model.rings[(ending_queue + 16 * g) % QUEUES].size() > 0)
        other_queue = (ending_queue + 16 * g) % QUEUES;
    if (other_queue < 0) begin
      error("bench: no queue with descriptors shares a member with the ending queue");
      return;
    end

    request_fetch(first_queue, 4);
    request_fetch(ending_queue, 2);
    request_fetch(other_queue, 2);
    wait_all_tagged(400);
    if (queue_tag_cycle[ending_queue] - queue_tag_cycle[first_queue] != 2)
      error($sformatf("pair of queue %0d tagged %0d cycles after the last pair of queue %0d, expected 2 (held back)",
                      ending_queue, queue_tag_cycle[ending_queue] - queue_tag_cycle[first_queue], first_queue));
  endtask

  // pattern 0 frees every slot of a group, 1 all but position 1, 2 as 1 but group 0 whole,
  // 3 one slot in every group, 4 as 3 but none in group 0
  // Pairs take patterns 3 and 4 from two neighbouring groups of one free slot each, while the group
  // above holds one more. Between them the two patterns place such a pair at every group.
  function automatic bit in_pattern(int slot, int pattern);
    int group;
    int position;
    group = (slot >> 1) / 16;
    position = (slot >> 1) % 16;
    if (pattern == 0)
      return 1;
    if (pattern == 2 && group == 0)
      return 1;
    if (pattern == 3 || pattern == 4)
      return position == (5 * group + 3) % 16 && !(pattern == 4 && group == 0);
    return position != 1;
  endfunction

  // release the ring heads of one parity that fall in a pattern
  task automatic release_heads(int parity, int pattern, output int freed);
    int head;
    longint mark;
    int waited;
    freed = 0;
    for (int q = 0; q < QUEUES; q++) begin
      head = model.head_slot(q);
      if (head >= 0 && head % 2 == parity && in_pattern(head, pattern)) begin
        void'(dma.permit_slot(head));
        freed++;
      end
    end
    mark = model.release_count + freed;
    waited = 0;
    while (model.release_count < mark && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000)
      error($sformatf("%0d ring heads not released", mark - model.release_count));
    cycles(4);
  endtask

  // fetches of two for a number of slots, a single for an odd one left
  task automatic fetch_slots(int count);
    int queue;
    queue = $urandom_range(QUEUES - 1);
    while (count > 0) begin
      request_fetch(queue, count >= 2 ? 2 : 1);
      count -= 2;
      queue = (queue + 1) % QUEUES;
    end
    wait_all_tagged(4000);
  endtask

  task automatic free_pattern(int parity, int pattern);
    int order[$];
    int freed;
    logic [31:0] value;

    // one pair per queue takes every slot
    for (int q = 0; q < QUEUES; q++)
      order.push_back(q);
    order.shuffle();
    foreach (order[i])
      request_fetch(order[i], 2);
    wait_all_tagged(4000);

    // for the odd half, the even heads leave and come back behind the odd ones
    if (parity == 1) begin
      release_heads(0, 0, freed);
      fetch_slots(freed);
    end
    release_heads(parity, pattern, freed);
    fetch_slots(freed);
    reg_read(12'h004, value);
    if (value[10:0] != 0)
      error($sformatf("FREE_SLOTS reads %0d after the %s pattern %0d was taken again", value[10:0],
                      parity ? "odd" : "even", pattern));
    quick_reset();
  endtask

  // core reset that drops every held tag
  task automatic quick_reset();
    set_reset(0);
    while (!core_in_reset)
      cycles(1);
    cycles(3);
    set_reset(1);
    while (core_in_reset)
      cycles(1);
    cycles(20);
    while (cycle - last_credit_cycle < 30)
      cycles(1);
    if (dma.credits != credit_capacity)
      error($sformatf("engine holds %0d credits after a reset, %0d after the first", dma.credits, credit_capacity));
  endtask

  // stimulus left by an earlier test of the same run, reset for the hazard tests
  task automatic plain_traffic();
    dma.single_lane = 0;
    dma.beat_percent = 100;
    dma.tag_ready_percent = 100;
    dma.tag_hold_cycles = 0;
    fetch_percent = 100;
    ready_percent = 100;
    ready_low_cycles = 0;
    occ_random_on = 0;
    level_change_on = 0;
    reg_write(12'h000, 0);
  endtask

  // shallow queues refilled with three descriptors once empty
  task automatic shallow_refill();
    int queue;
    foreach (shallow_queues[i]) begin
      queue = shallow_queues[i];
      if (model.rings[queue].size() == 0 && fetch_queued[queue] == 0 && $urandom_range(99) < shallow_percent)
        request_fetch(queue, 3);
    end
  endtask

  // A release that leaves two descriptors of a shallow queue appends behind them half of the time.
  // The append's A1 falls seven cycles after the release, which with four to six ready queues lies
  // between the releases of the two.
  function automatic void shallow_release(int queue);
    foreach (shallow_queues[i])
      if (shallow_queues[i] == queue && model.rings[queue].size() == 2 && fetch_queued[queue] == 0
          && $urandom_range(1) == 1)
        request_fetch(queue, $urandom_range(2, 1));
  endfunction

  // release that leaves the tail as the next head, then the walker back on that queue
  // Shallow queues of up to three descriptors stream beside deep ones that are always ready. With
  // n queues ready, a queue's next W2 falls n - 1 cycles after its release, but never before the
  // third cycle, as busy allows. The tail's successor is appended in those cycles or not at all.
  task automatic test_walk_relink();
    int deep_counts[6] = '{0, 0, 2, 3, 4, 5};
    int shallow_counts[6] = '{1, 4, 4, 4, 4, 3};

    plain_traffic();
    dma.auto_permit = 1;
    dma.in_order = 0;
    dma.delay_min = 0;
    dma.delay_max = 3;
    dma.pair_percent = 50;
    track_start();
    foreach (deep_counts[k]) begin
      for (int i = 0; i < deep_counts[k]; i++)
        deep_queues.push_back(idle_queue());
      deep_target = 16;
      deep_on = 1;
      cycles(deep_counts[k] > 0 ? 60 : 0);
      for (int i = 0; i < shallow_counts[k]; i++)
        shallow_queues.push_back(idle_queue());
      lone_check = deep_counts[k] == 0 && shallow_counts[k] == 1;
      shallow_percent = deep_counts[k] == 0 ? 60 : 25;
      shallow_on = 1;
      cycles(deep_counts[k] > 0 ? 650 : 400);
      shallow_on = 0;
      deep_on = 0;
      wait_drained(2000);
      lone_check = 0;
      deep_queues.delete();
      shallow_queues.delete();
      free_queues();
    end
    track_on = 0;
    $display("NOTE %0d releases of a lone queue checked against the landing table, %0d not known exactly",
             lone_checked, lone_skipped);
    for (int gap = 0; gap < 3; gap++) begin
      expect_hits($sformatf("walk W2 %0d cycles after the release, tail's successor appended meanwhile", gap + 3),
                  walk_hits[gap][0], 20);
      expect_hits($sformatf("walk W2 %0d cycles after the release, tail without successor", gap + 3),
                  walk_hits[gap][1], 20);
    end
    expect_hits("lone queue releases checked", lone_checked, 30);
    reg_write(12'h000, 1);
    finish_traffic();
  endtask

  // offset of the next head's bank write from the release of its head, -100 when not known
  function automatic int landing_offset(int next);
    int life;
    int previous;
    life = slot_life[next];
    if (life < 0 || !lives[life].write_known)
      return -100;
    previous = lives[life].previous;
    if (previous < 0 || lives[previous].released < 0)
      return -100;
    return int'(lives[life].write - lives[previous].released);
  endfunction

  // next head written two cycles before to two cycles after the release of the head before it
  // Each queue is alone in the block with its head landed, and the next slot comes back alone or
  // with the slot after it in one beat. The offset is measured at the ports and the delay before
  // the return is corrected from it.
  task automatic test_head_landing();
    int queue;
    int head;
    int next;
    int third;
    int paired;
    int wanted;
    int offset;
    int fewest;
    int base[2] = '{5, 5};
    bit covered;
    logic [31:0] value;

    plain_traffic();
    reg_write(12'h000, 32'h2);
    dma.auto_permit = 0;
    dma.in_order = 1;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    wakeup_low = 0;
    wakeup_high = 0;
    cycles(20);
    track_start();
    lone_check = 1;
    covered = 0;
    for (int trial = 0; trial < 300 && !covered; trial++) begin
      paired = trial % 2;
      wanted = 0;
      fewest = 1 << 30;
      for (int o = -2; o <= 2; o++)
        if (landing_hits[o + 2][paired] < fewest) begin
          fewest = landing_hits[o + 2][paired];
          wanted = o;
        end

      queue = idle_queue();
      request_fetch(queue, paired ? 3 : 2);
      wait_tagged(queue);
      cycles(4);
      head = model.rings[queue][0].slot;
      next = model.rings[queue][1].slot;
      third = paired ? model.rings[queue][2].slot : -1;
      void'(dma.permit_slot(head));
      if (base[paired] + wanted > 0)
        cycles(base[paired] + wanted);
      void'(dma.permit_slot(next));
      if (paired)
        void'(dma.permit_slot(third));
      wait_released(queue);
      reserved_queue[queue] = 0;

      // the head's write wakes its queue, the next head's only when it is written in the release cycle or later
      offset = landing_offset(next);
      wakeup_low += 1;
      wakeup_high += 2;
      if (offset != -100) begin
        base[paired] += wanted - offset;
        if (offset < 0)
          wakeup_high--;
        else
          wakeup_low++;
      end
      covered = 1;
      for (int o = 0; o < 5; o++)
        for (int p = 0; p < 2; p++)
          if (landing_hits[o][p] < 10)
            covered = 0;
    end
    cycles(10);
    track_on = 0;
    lone_check = 0;
    reg_read(12'h090, value);
    $display("NOTE WAKEUP_COUNT reads %0d, %0d to %0d expected", value, wakeup_low, wakeup_high);
    if (value < wakeup_low || value > wakeup_high)
      error($sformatf("WAKEUP_COUNT reads %0d after the landing trials, expected %0d to %0d", value, wakeup_low,
                      wakeup_high));
    $display("NOTE %0d releases of a lone queue checked against the landing table, %0d not known exactly",
             lone_checked, lone_skipped);
    for (int o = -2; o <= 2; o++)
      for (int p = 0; p < 2; p++)
        expect_hits($sformatf("next head written %0d cycles from its head's release, %s beat", o,
                              p ? "two-lane" : "one-lane"), landing_hits[o + 2][p], 10);
    reg_write(12'h000, 1);
    finish_traffic();
  endtask

  // offset of an append from the release of the tail it follows, -100 when not known
  function automatic int append_offset(int tail);
    int first;
    first = lives[tail].next;
    if (first < 0 || lives[tail].released < 0)
      return -100;
    return int'(lives[first].append - lives[tail].released);
  endfunction

  // appends to a queue around the release of its only descriptor
  // A single, a pair, or two appends in consecutive cycles meet the release of the tail from two
  // cycles before to two cycles after it. The tail is slot 0 after a one-descriptor fetch and
  // slot 1 after a two-descriptor fetch, so pairs meet tails of both parities.
  task automatic test_tail_append();
    int queue;
    int kind;
    int count;
    int wanted;
    int offset;
    int fewest;
    int delay;
    int tail;
    int variant;
    int base[5] = '{3, 3, 3, 3, 3};
    bit covered;

    plain_traffic();
    dma.auto_permit = 0;
    dma.in_order = 1;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    cycles(20);
    track_start();
    lone_check = 1;
    covered = 0;
    for (int trial = 0; trial < 400 && !covered; trial++) begin
      kind = trial % 3;
      wanted = 0;
      fewest = 1 << 30;
      if (kind == 2)
        wanted = trial % 2;
      else
        for (int o = -2; o <= 2; o++)
          if (append_hits[kind][o + 2] < fewest) begin
            fewest = append_hits[kind][o + 2];
            wanted = o;
          end

      queue = idle_queue();
      count = kind == 1 && trial % 2 == 1 ? 2 : 1;
      request_fetch(queue, count);
      wait_tagged(queue);
      cycles(4);
      tail = tail_life[queue];
      variant = kind == 1 ? 2 + count : kind;
      count = kind == 0 ? 1 : kind == 1 ? 2 : 3 + trial % 2;
      delay = base[variant] + wanted;
      if (delay < 0) begin
        request_fetch(queue, count);
        cycles(-delay);
        void'(dma.permit_queue(queue));
      end
      else begin
        void'(dma.permit_queue(queue));
        if (delay > 0)
          cycles(delay);
        request_fetch(queue, count);
      end
      wait_tagged(queue);
      void'(dma.permit_queue(queue));
      wait_released(queue);
      reserved_queue[queue] = 0;

      offset = append_offset(tail);
      if (offset != -100)
        base[variant] += wanted - offset;
      covered = append_follow_emptied >= 10;
      for (int o = 0; o < 5; o++)
        for (int p = 0; p < 2; p++)
          if (append_hits[p][o] < 8)
            covered = 0;
    end
    cycles(10);
    track_on = 0;
    lone_check = 0;
    $display("NOTE %0d releases of a lone queue checked against the landing table, %0d not known exactly",
             lone_checked, lone_skipped);
    for (int o = -2; o <= 2; o++) begin
      expect_hits($sformatf("single append %0d cycles from the release of the tail", o), append_hits[0][o + 2], 8);
      expect_hits($sformatf("pair append %0d cycles from the release of the tail", o), append_hits[1][o + 2], 8);
    end
    expect_hits("appends to one queue in consecutive cycles", append_follow, 20);
    expect_hits("second append after a first in or after the emptying release", append_follow_emptied, 10);
    expect_hits("pair append after an even tail", pair_tail_parity[0], 4);
    expect_hits("pair append after an odd tail", pair_tail_parity[1], 4);
    reg_write(12'h000, 1);
    finish_traffic();
  endtask

  // slots released and taken again within a few cycles
  // Parked queues whose returns are held take all but 16 slots, so every release feeds an append
  // that waits for a slot. The slot's has-next bit is cleared by the release and set again by the
  // append that follows it. A core reset ends the parking.
  task automatic test_slot_reuse();
    int parked[$];
    int queue;

    plain_traffic();
    dma.auto_permit = 1;
    dma.in_order = 0;
    dma.delay_min = 0;
    dma.delay_max = 4;
    dma.pair_percent = 60;
    for (int i = 0; i < 252; i++) begin
      queue = idle_queue();
      parked.push_back(queue);
      dma.hold_queue[queue] = 1;
      request_fetch(queue, 4);
    end
    wait_all_tagged(4000);
    track_start();

    random_base = 0;
    random_span = QUEUES;
    random_limit = model.outstanding + 96;
    random_percent = 100;
    fetch_percent = 100;
    random_on = 1;
    cycles(1000);

    // few queues, so appends meet the release of their queue's tail
    random_base = $urandom_range(QUEUES - 1);
    random_span = 24;
    cycles(1500);
    random_on = 0;
    for (int waited = 0; (fetch_pending.size() > 0 || dma.permitted() > 0 || model.outstanding > 4 * parked.size())
                         && waited < 2000; waited++)
      cycles(1);
    track_on = 0;

    // a core reset drops the parked tags
    quick_reset();
    foreach (parked[i])
      dma.hold_queue[parked[i]] = 0;
    for (int gap = 3; gap <= 5; gap++)
      expect_hits($sformatf("slot appended %0d cycles after its release", gap), reuse_hits[gap - 3], 20);
    expect_hits("has-next set within 8 cycles of its slot's release", link_after_free, 50);
    expect_hits("has-next cleared within 3 cycles of being set", free_after_link, 10);
    free_queues();
    reg_write(12'h000, 1);
    finish_traffic();
  endtask

  // offset of an append behind a tail from the release of the head before that tail, -100 when not known
  function automatic int relink_offset(int tail);
    int life;
    int previous;
    life = slot_life[tail];
    if (life < 0 || lives[life].next < 0)
      return -100;
    previous = lives[life].previous;
    if (previous < 0 || lives[previous].released < 0)
      return -100;
    return int'(lives[lives[life].next].append - lives[previous].released);
  endfunction

  // append to a queue of two slots in the release cycle of the first
  // The queue holds h and n, both landed, and one append of a single or a pair has its A1 in the
  // release cycle of h, with nothing more appended before n leaves. The tail n is odd while slot 0
  // is free and even while a queue whose return is held keeps slot 0. The delay from the return of
  // h to the fetch is corrected from the offset measured at the ports.
  task automatic test_relink_append();
    int queue;
    int blocker;
    int head;
    int tail;
    int pair;
    int delay;
    int offset;
    int base;
    int least;
    bit covered;

    plain_traffic();
    dma.auto_permit = 0;
    dma.in_order = 1;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 2; t++)
        relink_hits[p][t] = 0;
    least = 10;
    base = 3;
    cycles(20);
    track_start();
    lone_check = 1;

    for (int even = 0; even < 2; even++) begin
      blocker = -1;
      if (even) begin
        blocker = idle_queue();
        request_fetch(blocker, 1);
        wait_tagged(blocker);
        if (model.rings[blocker][0].slot != 0)
          error($sformatf("bench: queue %0d holds slot %0d, slot 0 expected", blocker, model.rings[blocker][0].slot));
      end
      covered = 0;
      for (int trial = 0; trial < 40 && !covered; trial++) begin
        pair = trial % 2;
        queue = idle_queue();
        request_fetch(queue, 2);
        wait_tagged(queue);
        cycles(2);
        head = model.rings[queue][0].slot;
        tail = model.rings[queue][1].slot;

        // the tail lands alone first or with its head in one beat
        if (trial % 4 >= 2) begin
          void'(dma.permit_slot(tail));
          cycles(4);
        end
        delay = base;
        if (delay < 0) begin
          request_fetch(queue, pair ? 2 : 1);
          cycles(-delay);
          void'(dma.permit_queue(queue));
        end
        else begin
          void'(dma.permit_queue(queue));
          if (delay > 0)
            cycles(delay);
          request_fetch(queue, pair ? 2 : 1);
        end
        wait_tagged(queue);
        void'(dma.permit_queue(queue));
        wait_released(queue);
        reserved_queue[queue] = 0;

        offset = relink_offset(tail);
        if (offset != -100)
          base -= offset;
        covered = relink_hits[0][1 - even] >= least && relink_hits[1][1 - even] >= least;
      end
      if (blocker >= 0) begin
        void'(dma.permit_queue(blocker));
        wait_released(blocker);
        reserved_queue[blocker] = 0;
      end
    end
    cycles(10);
    track_on = 0;
    lone_check = 0;
    $display("NOTE %0d releases of a lone queue checked against the landing table, %0d not known exactly",
             lone_checked, lone_skipped);
    expect_hits("single appended behind an even tail in the release cycle of its head", relink_hits[0][0], least);
    expect_hits("single appended behind an odd tail in the release cycle of its head", relink_hits[0][1], least);
    expect_hits("pair appended behind an even tail in the release cycle of its head", relink_hits[1][0], least);
    expect_hits("pair appended behind an odd tail in the release cycle of its head", relink_hits[1][1], least);
    reg_write(12'h000, 1);
    finish_traffic();
  endtask

  // five queues of one group take turns, members 0 to 4, in every group
  // In the cycle after the pick of each queue the late request is the queue two places after it,
  // and the queue one place after it is the only ready queue between the last grant and the late
  // queue, so it must be picked first. The next group's tags wait in the engine meanwhile.
  task automatic test_late_order();
    int queues[$];
    int waited;
    int left;

    plain_traffic();
    dma.auto_permit = 0;
    dma.in_order = 0;
    dma.delay_min = 0;
    dma.delay_max = 0;
    dma.pair_percent = 100;
    ready_percent = 0;
    for (int member = 0; member < 5; member++)
      repeat (2) request_fetch(member, 4);
    for (int group = 0; group < 32; group++) begin
      queues.delete();
      for (int member = 0; member < 5; member++)
        queues.push_back(16 * group + member);
      foreach (queues[i])
        wait_tagged(queues[i]);
      foreach (queues[i])
        void'(dma.permit_queue(queues[i]));
      waited = 0;
      while (!model.all_returned() && waited < 400) begin
        cycles(1);
        waited++;
      end
      cycles(12);

      arbiter_queues = queues;
      arbiter_last = -1;
      arbiter_seen = 0;
      arbiter_checked = 0;
      arbiter_check = 1;
      ready_percent = 100;
      if (group < 31)
        for (int member = 0; member < 5; member++)
          repeat (2) request_fetch(16 * (group + 1) + member, 4);
      waited = 0;
      do begin
        cycles(1);
        waited++;
        left = 0;
        foreach (queues[i])
          left += model.rings[queues[i]].size();
      end while (left > 0 && waited < 800);
      arbiter_check = 0;
      ready_percent = 0;
      if (arbiter_checked < 24)
        error($sformatf("only %0d releases of group %0d checked against round-robin order", arbiter_checked, group));
    end
    ready_percent = 100;
    reg_write(12'h000, 1);
    finish_traffic();
  endtask

  task automatic run_test(string name);
    $display("NOTE test %s from cycle %0d", name, cycle);
    case (name)
      "order":        test_order();
      "latency":      test_latency();
      "workload":     test_workload();
      "burst":        test_burst();
      "single", "single_lane": test_single();
      "backpressure": test_backpressure();
      "pacing":       test_pacing();
      "registers", "apb": test_registers();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "list", "list_cases": test_list();
      "parity":       test_parity();
      "walk_relink":  test_walk_relink();
      "head_landing": test_head_landing();
      "tail_append":  test_tail_append();
      "slot_reuse":   test_slot_reuse();
      "relink_append": test_relink_append();
      "late_order":   test_late_order();
      default:        error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "order";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new(seed);
    for (int q = 0; q < QUEUES; q++) begin
      fetch_queued[q] = 0;
      fetch_queued_count[q] = 0;
      reserved_queue[q] = 0;
    end
    $display("NOTE test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // both resets from time zero
    rst_n = 0;
    apb_rst_n = 0;
    repeat (4)
      @(negedge apb_clk);
    apb_rst_n = 1;
    @(negedge clk);
    model.reset(epoch);
    rst_n = 1;
    judging = 1;
    while (core_in_reset && cycle < 100)
      cycles(1);
    if (core_in_reset)
      fail_now("ret_enable never rose after the first reset");

    // initial credits, one pulse a cycle
    cycles(20);
    while (cycle - last_credit_cycle < 30)
      cycles(1);
    credit_capacity = dma.credits;
    $display("NOTE %0d credits granted after reset", credit_capacity);
    if (credit_capacity < 1 || credit_capacity > 31)
      error($sformatf("%0d credits granted after reset", credit_capacity));

    // a comma-separated list runs its tests one after another
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end

    if (apb.long_pready > 0)
      error($sformatf("apb_pready stayed high after %0d accesses", apb.long_pready));
    $display("NOTE %0d cycles, %0d descriptors released", cycle, release_total);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

endmodule
