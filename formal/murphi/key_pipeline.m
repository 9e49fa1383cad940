const
  LINKS: 2;
  KEY_SLOTS: 2;
  SEED_SLOTS: 2;
  BEATS: 1;
  WORDS: 2;
  FAULTS: 0;
  TICKS: 1;
  ZEROIZATIONS: 1;
  BLOCKS: 1;
  OTHER_BLOCKS: 1;
  CREDITS: 0;
  WITHDRAWALS: 0;
  TIMEOUT_TICK: 1;
  REPEAT_TICKS: 0;
  DESCRIPTORS: 1;

type
  link_t: 0..LINKS-1;
  key_t: 0..KEY_SLOTS-1;
  seed_t: 0..SEED_SLOTS-1;
  beat_t: 0..BEATS-1;
  word_t: 0..WORDS-1;
  block_t: 0..BLOCKS-1;
  scan_t: 0..7;
  generation_t: 0..WITHDRAWALS+ZEROIZATIONS;

  -- the block whose word a slot half holds in the sram, forgotten when the slot is freed
  tag_t: enum { T_NONE, T_LINK0, T_LINK1, T_LINK0_NEXT, T_LINK1_NEXT };

  key_state_t: enum { K_FREE, K_RECEIVING, K_COMPLETE, K_READY, K_RUNNING, K_EMITTING };
  seed_state_t: enum { S_FREE, S_DESCRIBED, S_FILLING, S_COMPLETE };

  frame_case_t: enum { F_NONE, F_WRITE_BOUND, F_WRITE_NEW, F_DROP, F_STALE, F_ZEROIZED, F_REFUSED };

  op_t: enum { OP_IDLE, OP_HEADER, OP_END, OP_DESCRIPTOR, OP_SEED, OP_TICK, OP_ZEROIZE,
               OP_RESUME, OP_DONE, OP_EMIT_DONE, OP_SCHEDULE, OP_GRANT };

  kind_t: enum { KF_HEADER, KF_DATA, KF_END };

  host_state_t: enum { H_IDLE, H_QUEUED, H_ACCEPTED, H_FINISHED };

var
  -- tables
  key_state: array [key_t] of key_state_t;
  key_link: array [key_t] of link_t;
  key_block: array [key_t] of block_t;
  key_paired: array [key_t] of boolean;
  key_pair: array [key_t] of seed_t;
  key_ready_stamp: array [key_t] of 0..LINKS * BLOCKS;
  seed_state: array [seed_t] of seed_state_t;
  seed_link: array [seed_t] of link_t;
  seed_block: array [seed_t] of block_t;
  seed_words: array [seed_t] of 0..WORDS;
  seed_paired: array [seed_t] of boolean;
  seed_pair: array [seed_t] of key_t;
  retired: array [link_t] of array [block_t] of boolean;
  ready_stamp: 0..LINKS * BLOCKS;

  -- credits
  credit: array [link_t] of boolean;
  credit_age: array [link_t] of 0..1;
  generation: array [link_t] of generation_t;
  shared_used: 0..KEY_SLOTS;
  grant_pending: boolean;
  grant_pointer: link_t;
  grant_next: link_t;
  withdrawals: 0..WITHDRAWALS;

  -- frame context
  frame_active: boolean;
  frame_case: frame_case_t;
  frame_slot: key_t;
  frame_link: link_t;
  frame_block: block_t;
  frame_generation: generation_t;
  frame_word: 0..BEATS;

  -- ingest register and sram
  ingest_valid: boolean;
  ingest_seed: boolean;
  ingest_slot: 0..KEY_SLOTS-1;
  ingest_half: 0..1;
  ingest_tag: tag_t;
  key_data: array [key_t] of array [beat_t] of tag_t;
  seed_data: array [seed_t] of array [word_t] of tag_t;

  -- engine
  op: op_t;
  step: scan_t;
  found_key: boolean;
  found_key_slot: key_t;
  found_seed: boolean;
  found_seed_slot: seed_t;
  free_key: boolean;
  free_key_slot: key_t;
  free_seed: boolean;
  free_seed_slot: seed_t;
  best: boolean;
  best_slot: key_t;

  -- pending events and job
  tick_pending: boolean;
  done_pending: boolean;
  emit_done_pending: boolean;
  zeroize_level: boolean;
  zeroize_seen: boolean;
  orphan: boolean;
  running: boolean;
  running_slot: key_t;
  emitting: boolean;
  emitting_slot: key_t;

  -- key frame input register
  slice_full: boolean;
  slice_kind: kind_t;
  slice_ok: boolean;
  slice_tag: tag_t;
  data_open: boolean;
  header_open: boolean;
  end_open: boolean;
  end_ok: boolean;

  -- values formed in the clock in hand, undefined between clocks
  beat_offered: boolean;
  offer_kind: kind_t;
  beat_valid: boolean;
  beat_kind: kind_t;
  beat_ok: boolean;
  beat_tag: tag_t;
  beat_ready: boolean;
  ingest_held: boolean;

  -- environment
  kf_valid: boolean;
  kf_kind: kind_t;
  kf_link: link_t;
  kf_block: block_t;
  kf_generation: generation_t;
  kf_ok: boolean;
  next_block: array [link_t] of 0..BLOCKS;
  view_credit: array [link_t] of boolean;
  view_generation: array [link_t] of generation_t;
  view_acknowledged: array [link_t] of 0..BLOCKS;
  sending: boolean;
  sending_link: link_t;
  sending_block: block_t;
  sending_generation: generation_t;
  sending_position: 0..BEATS + 1;
  sending_ok: boolean;

  desc_valid: boolean;
  desc_link: link_t;
  desc_block: block_t;
  seed_valid: boolean;
  seed_link_in: link_t;
  seed_block_in: block_t;
  seed_slot_in: seed_t;
  seed_word_in: word_t;
  seed_abort_in: boolean;
  seed_checked: boolean;
  seed_fast: boolean;
  seed_tables_written: boolean;
  host_slot: array [link_t] of array [block_t] of seed_t;
  host: array [link_t] of array [block_t] of host_state_t;
  host_words: array [link_t] of array [block_t] of 0..WORDS;

  faults: 0..FAULTS;
  ticks: 0..TICKS;
  zeroized_once: boolean;
  wiped: boolean;

function tag_of(l: link_t; b: block_t): tag_t;
begin
  if b = 0 then
    if l = 0 then return T_LINK0; else return T_LINK1; endif;
  endif;
  if l = 0 then return T_LINK0_NEXT; else return T_LINK1_NEXT; endif;
end;

function key_count(l: link_t): 0..KEY_SLOTS;
var n: 0..KEY_SLOTS;
begin
  n := 0;
  for k: key_t do
    if key_state[k] != K_FREE & key_link[k] = l then n := n + 1; endif;
  end;
  return n;
end;

function shared_credit(l: link_t): boolean;
begin
  return credit[l] & key_count(l) > 0;
end;

-- shared key slots bound plus shared credits outstanding, as the register should hold it
function shared_count(): 0..KEY_SLOTS + LINKS;
var n: 0..KEY_SLOTS + LINKS;
begin
  n := 0;
  for l: link_t do
    if key_count(l) > 0 then
      n := n + key_count(l) - 1;
      if credit[l] then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function credits_outstanding(): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for l: link_t do
    if credit[l] then n := n + 1; endif;
  end;
  return n;
end;

function free_keys(): 0..KEY_SLOTS;
var n: 0..KEY_SLOTS;
begin
  n := 0;
  for k: key_t do
    if key_state[k] = K_FREE then n := n + 1; endif;
  end;
  return n;
end;

-- link 0 sends BLOCKS blocks, the others OTHER_BLOCKS
function blocks_of(l: link_t): 0..BLOCKS;
begin
  if l = 0 then return BLOCKS; endif;
  return OTHER_BLOCKS;
end;

-- a block at or behind the link's last retired one
function stale(l: link_t; b: block_t): boolean;
begin
  return exists c: block_t do c >= b & retired[l][c] end;
end;

-- blocks of the link that key_control has acknowledged, in order
function acknowledged(l: link_t): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if retired[l][b] then n := b + 1; endif;
    for k: key_t do
      if key_state[k] != K_FREE & key_link[k] = l & key_block[k] = b then n := b + 1; endif;
    end;
  end;
  return n;
end;

-- the seed data path takes a beat exactly when the engine does not
function seed_for_data_path(): boolean;
begin
  return !seed_abort_in & seed_word_in != WORDS - 1
         & (seed_state[seed_slot_in] = S_DESCRIBED | seed_state[seed_slot_in] = S_FILLING)
         & seed_link[seed_slot_in] = seed_link_in & seed_block[seed_slot_in] = seed_block_in
         & seed_words[seed_slot_in] = seed_word_in;
end;

function engine_writes_ingest(): boolean;
begin
  return op = OP_SEED & step = 1;
end;

function engine_writes_seed_words(): boolean;
begin
  return (op = OP_DESCRIPTOR & step = 2) | (op = OP_SEED & step = 1);
end;

-- bypass: a freed key slot takes the frame context that writes into it
procedure clear_key(k: key_t);
begin
  key_state[k] := K_FREE;
  undefine key_link[k];
  undefine key_block[k];
  key_paired[k] := false;
  undefine key_pair[k];
  key_ready_stamp[k] := 0;
  for b: beat_t do key_data[k][b] := T_NONE; end;
end;

procedure release_key(k: key_t);
var l: link_t;
begin
  assert key_state[k] != K_FREE "key slot freed twice";
  -- a shared slot leaves the shared count, and so does a credit that becomes the link's own
  if CREDITS > 0 then
    l := key_link[k];
    if key_count(l) > 1 | credit[l] then shared_used := shared_used - 1; endif;
    grant_pending := true;
  endif;
  clear_key(k);
  if frame_active & frame_case = F_WRITE_BOUND then
    if frame_slot = k then frame_case := F_DROP; endif;
  endif;
end;

procedure release_seed(j: seed_t);
begin
  assert seed_state[j] != S_FREE "seed slot freed twice";
  seed_tables_written := true;
  seed_state[j] := S_FREE;
  undefine seed_link[j];
  undefine seed_block[j];
  seed_words[j] := 0;
  seed_paired[j] := false;
  undefine seed_pair[j];
  for w: word_t do seed_data[j][w] := T_NONE; end;
end;

procedure retire(l: link_t; b: block_t);
begin
  assert !retired[l][b] "block retired twice";
  for k: key_t do
    if key_state[k] != K_FREE & key_link[k] = l & key_block[k] = b then
      if key_state[k] = K_RUNNING then orphan := true; running := false; undefine running_slot; endif;
      release_key(k);
    endif;
  end;
  for j: seed_t do
    if seed_state[j] != S_FREE & seed_link[j] = l & seed_block[j] = b then release_seed(j); endif;
  end;
  retired[l][b] := true;
end;

-- a seed slot freed alone, with its block left open
procedure discard_descriptor(j: seed_t);
var l: link_t; b: block_t;
begin
  assert !seed_paired[j] "descriptor discard of a paired seed slot";
  l := seed_link[j];
  b := seed_block[j];
  release_seed(j);
  if host[l][b] = H_ACCEPTED then host[l][b] := H_IDLE; host_words[l][b] := 0; endif;
end;

procedure check_ready(k: key_t);
begin
  if key_state[k] = K_COMPLETE & key_paired[k] then
    if seed_state[key_pair[k]] = S_COMPLETE then
      key_state[k] := K_READY;
      ready_stamp := ready_stamp + 1;
      key_ready_stamp[k] := ready_stamp;
    endif;
  endif;
end;

procedure clear_scan();
begin
  step := 0;
  found_key := false;
  undefine found_key_slot;
  found_seed := false;
  undefine found_seed_slot;
  free_key := false;
  undefine free_key_slot;
  free_seed := false;
  undefine free_seed_slot;
  best := false;
  undefine best_slot;
end;

procedure finish();
begin
  op := OP_IDLE;
  clear_scan();
end;

-- one scan step looks at key slot i and seed slot i for block b of link l
procedure scan(i: scan_t; l: link_t; b: block_t);
begin
  if i < KEY_SLOTS then
    if key_state[i] != K_FREE & key_link[i] = l & key_block[i] = b then
      found_key := true;
      found_key_slot := i;
    endif;
    if key_state[i] = K_FREE & !free_key then free_key := true; free_key_slot := i; endif;
  endif;
  if i < SEED_SLOTS then
    if seed_state[i] != S_FREE & seed_link[i] = l & seed_block[i] = b then
      found_seed := true;
      found_seed_slot := i;
    endif;
    if seed_state[i] = S_FREE & !free_seed then free_seed := true; free_seed_slot := i; endif;
  endif;
end;

function seed_count(l: link_t): 0..SEED_SLOTS;
var n: 0..SEED_SLOTS;
begin
  n := 0;
  for j: seed_t do
    if seed_state[j] != S_FREE & seed_link[j] = l then n := n + 1; endif;
  end;
  return n;
end;

-- engine steps

procedure engine_header();
begin
  if step < KEY_SLOTS then
    scan(step, kf_link, kf_block);
    step := step + 1;
    return;
  endif;

  frame_active := true;
  frame_link := kf_link;
  frame_block := kf_block;
  frame_generation := kf_generation;
  frame_word := 0;
  undefine frame_slot;
  if zeroize_seen then
    frame_case := F_ZEROIZED;
  elsif found_key then
    -- one frame per block, so a bound block has had its frame
    error "second frame of a block";
  elsif stale(kf_link, kf_block) & !found_seed then
    frame_case := F_STALE;
  elsif CREDITS > 0 & kf_generation != generation[kf_link] then
    assert kf_generation < generation[kf_link] "first frame tagged with a generation not yet given";
    frame_case := F_REFUSED;
  elsif CREDITS > 0 & !credit[kf_link] then
    error "first frame sent by the rule refused";
  else
    if !free_key then error "no free key slot for a reserved link"; endif;
    frame_case := F_WRITE_NEW;
    frame_slot := free_key_slot;
  endif;
  assert beat_valid & beat_kind = KF_HEADER & beat_ready "header not taken in the clock that decides it";
  finish();
end;

-- step 0 takes the end beat, and steps 1 and 2 look for the block's seed slot
procedure engine_end();
var k: key_t;
begin
  if step = 0 then
    assert beat_valid & beat_kind = KF_END & beat_ready "end beat not on offer when taken";
    end_ok := beat_ok;
    step := 1;
    return;
  endif;
  if frame_case = F_WRITE_NEW & end_ok & step <= SEED_SLOTS then
    scan(step - 1, frame_link, frame_block);
    step := step + 1;
    return;
  endif;

  switch frame_case
  case F_WRITE_NEW:
    if end_ok then
      k := frame_slot;
      assert key_state[k] = K_FREE "first frame's key slot was taken";
      if frame_word != BEATS then error "short frame"; endif;
      if CREDITS > 0 then
        assert credit[frame_link] & frame_generation = generation[frame_link]
          "first frame binds without the credit of its generation";
        credit[frame_link] := false;
        credit_age[frame_link] := 0;
        grant_pending := true;
      endif;
      key_state[k] := K_COMPLETE;
      key_link[k] := frame_link;
      key_block[k] := frame_block;
      if found_seed then
        key_paired[k] := true;
        key_pair[k] := found_seed_slot;
        seed_paired[found_seed_slot] := true;
        seed_pair[found_seed_slot] := k;
      endif;
      check_ready(k);
    endif;
  case F_DROP, F_STALE, F_ZEROIZED:
    if end_ok & !retired[frame_link][frame_block] & frame_case != F_STALE then
      -- the block's key was seen, so its number retires with it
      retire(frame_link, frame_block);
    endif;
  case F_REFUSED:
  else
    error "end beat without a frame";
  endswitch;

  frame_active := false;
  frame_case := F_NONE;
  undefine frame_slot;
  undefine frame_link;
  undefine frame_block;
  undefine frame_generation;
  frame_word := 0;
  end_ok := false;
  finish();
end;

procedure engine_descriptor();
var j: seed_t;
begin
  if step < KEY_SLOTS | step < SEED_SLOTS then
    scan(step, desc_link, desc_block);
    step := step + 1;
    return;
  endif;

  if zeroize_seen | found_seed | (stale(desc_link, desc_block) & !found_key)
     | !(seed_count(desc_link) = 0 | SEED_SLOTS > LINKS) then
    -- rejected
    if host[desc_link][desc_block] = H_QUEUED then host[desc_link][desc_block] := H_IDLE; endif;
    if retired[desc_link][desc_block] then host[desc_link][desc_block] := H_FINISHED; endif;
  else
    if !free_seed then error "no free seed slot for a reserved link"; endif;
    j := free_seed_slot;
    seed_tables_written := true;
    seed_state[j] := S_DESCRIBED;
    seed_link[j] := desc_link;
    seed_block[j] := desc_block;
    seed_words[j] := 0;
    host_slot[desc_link][desc_block] := j;
    if found_key then
      switch key_state[found_key_slot]
      case K_RECEIVING, K_COMPLETE:
        key_paired[found_key_slot] := true;
        key_pair[found_key_slot] := j;
        seed_paired[j] := true;
        seed_pair[j] := found_key_slot;
      else
        error "descriptor for a block that has run";
      endswitch;
    endif;
    host[desc_link][desc_block] := H_ACCEPTED;
    host_words[desc_link][desc_block] := 0;
  endif;
  desc_valid := false;
  undefine desc_link;
  undefine desc_block;
  finish();
end;

procedure pop_seed();
begin
  seed_valid := false;
  undefine seed_link_in;
  undefine seed_block_in;
  undefine seed_slot_in;
  undefine seed_word_in;
  seed_abort_in := false;
  seed_checked := false;
  seed_fast := false;
end;

-- a seed beat that the data path does not take: step 0 decides, step 1 writes the
-- last word
procedure engine_seed();
var j: seed_t; held: boolean;
begin
  j := seed_slot_in;
  held := (seed_state[j] = S_DESCRIBED | seed_state[j] = S_FILLING) & seed_link[j] = seed_link_in
          & seed_block[j] = seed_block_in;

  if step = 0 then
    if seed_abort_in then
      if held then
        if seed_paired[j] then retire(seed_link_in, seed_block_in); else discard_descriptor(j); endif;
      endif;
      pop_seed();
      finish();
    elsif !held then
      -- refused, the block or its descriptor was discarded
      pop_seed();
      finish();
    elsif seed_word_in != seed_words[j] then
      -- a word left from an earlier descriptor of the same block is refused
      pop_seed();
      finish();
    elsif seed_word_in != WORDS - 1 then
      error "seed beat for the data path";
    else
      step := 1;
    endif;
    return;
  endif;

  if !held then
    pop_seed();
    finish();
  elsif !ingest_valid then
    ingest_valid := true;
    ingest_seed := true;
    ingest_slot := j;
    ingest_half := seed_word_in;
    ingest_tag := tag_of(seed_link_in, seed_block_in);
    seed_tables_written := true;
    seed_state[j] := S_COMPLETE;
    seed_words[j] := WORDS;
    if seed_paired[j] then check_ready(seed_pair[j]); endif;
    pop_seed();
    finish();
  endif;
end;

-- the key slots first, then the seed slots, then with credits one step a link. Slots
-- time out from tick TIMEOUT_TICK on.
procedure engine_tick();
var i: scan_t; l: link_t;
begin
  i := step;
  if i < KEY_SLOTS then
    if ticks >= TIMEOUT_TICK then
      switch key_state[i]
      case K_RECEIVING, K_COMPLETE:
        retire(key_link[i], key_block[i]);
      else
      endswitch;
    endif;
  elsif i < KEY_SLOTS + SEED_SLOTS then
    i := i - KEY_SLOTS;
    if ticks >= TIMEOUT_TICK & seed_state[i] != S_FREE then
      if !seed_paired[i] then
        discard_descriptor(i);
      else
        switch key_state[seed_pair[i]]
        case K_READY, K_RUNNING, K_EMITTING:
        else
          retire(seed_link[i], seed_block[i]);
        endswitch;
      endif;
    endif;
  else
    -- no withdrawal under a first frame that its header has classified as new
    l := i - KEY_SLOTS - SEED_SLOTS;
    if shared_credit(l) then
      if credit_age[l] = 0 then
        credit_age[l] := 1;
      elsif withdrawals < WITHDRAWALS & !(frame_active & frame_case = F_WRITE_NEW & frame_link = l) then
        withdrawals := withdrawals + 1;
        credit[l] := false;
        credit_age[l] := 0;
        generation[l] := generation[l] + 1;
        shared_used := shared_used - 1;
        grant_pending := true;
      endif;
    endif;
  endif;
  if (CREDITS = 0 & step = KEY_SLOTS + SEED_SLOTS - 1) | step = KEY_SLOTS + SEED_SLOTS + LINKS - 1 then
    tick_pending := false;
    finish();
  else
    step := step + 1;
  endif;
end;

procedure engine_zeroize();
var i: scan_t;
begin
  if step = 0 then
    zeroize_seen := true;
    if frame_active & (frame_case = F_WRITE_BOUND | frame_case = F_WRITE_NEW) then frame_case := F_DROP; endif;
    -- every credit is withdrawn and every generation advances
    if CREDITS > 0 then
      for l: link_t do
        if shared_credit(l) then shared_used := shared_used - 1; endif;
        credit[l] := false;
        credit_age[l] := 0;
        generation[l] := generation[l] + 1;
      end;
    endif;
  endif;
  i := step;
  if i < KEY_SLOTS then
    switch key_state[i]
    case K_FREE, K_EMITTING:
    else
      retire(key_link[i], key_block[i]);
    endswitch;
  else
    i := i - KEY_SLOTS;
    if seed_state[i] != S_FREE then discard_descriptor(i); endif;
  endif;
  if step = KEY_SLOTS + SEED_SLOTS - 1 then
    finish();
  else
    step := step + 1;
  endif;
end;

-- the first steps find the block that has been ready longest, the last starts it
procedure engine_schedule();
begin
  if step < KEY_SLOTS then
    if key_state[step] = K_READY then
      if !best then
        best := true;
        best_slot := step;
      elsif key_ready_stamp[step] < key_ready_stamp[best_slot] then
        best_slot := step;
      endif;
    endif;
    step := step + 1;
    return;
  endif;

  if !best then finish(); return; endif;
  if ingest_held then return; endif;
  if zeroize_level | zeroize_seen | key_state[best_slot] != K_READY then finish(); return; endif;

  -- ready first, started first
  for k: key_t do
    if key_state[k] = K_READY & key_ready_stamp[k] < key_ready_stamp[best_slot] then
      error "a block that became ready later started first";
    endif;
  end;

  -- the job's key and seed are its block's and were not wiped
  for b: beat_t do
    assert key_data[best_slot][b] = tag_of(key_link[best_slot], key_block[best_slot])
      "job key is not its block's";
  end;
  for w: word_t do
    assert seed_data[key_pair[best_slot]][w] = tag_of(key_link[best_slot], key_block[best_slot])
      "job seed is not its block's";
  end;

  key_state[best_slot] := K_RUNNING;
  running := true;
  running_slot := best_slot;
  finish();
end;

procedure engine_done();
var k: key_t;
begin
  done_pending := false;
  if orphan then
    orphan := false;
  else
    k := running_slot;
    running := false;
    undefine running_slot;
    release_seed(key_pair[k]);
    key_paired[k] := false;
    undefine key_pair[k];
    key_state[k] := K_EMITTING;
    emitting := true;
    emitting_slot := k;
  endif;
  finish();
end;

procedure engine_emit_done();
begin
  emit_done_pending := false;
  emitting := false;
  retire(key_link[emitting_slot], key_block[emitting_slot]);
  undefine emitting_slot;
  finish();
end;

-- one link a clock from the link after the one granted last, against the shared count
-- register, so each decision sees the grant before it
procedure engine_grant();
var l: link_t;
begin
  l := (grant_pointer + step) % LINKS;
  if !credit[l] & !zeroize_seen & (key_count(l) = 0 | shared_used < KEY_SLOTS - LINKS) then
    credit[l] := true;
    credit_age[l] := 0;
    if key_count(l) > 0 then shared_used := shared_used + 1; endif;
    grant_next := (l + 1) % LINKS;
  endif;
  if step = LINKS - 1 then
    grant_pointer := grant_next;
    finish();
  else
    step := step + 1;
  endif;
end;

procedure engine_start();
begin
  if zeroize_level & !zeroize_seen then
    op := OP_ZEROIZE;
  elsif !zeroize_level & zeroize_seen then
    zeroize_seen := false;
    if CREDITS > 0 then grant_pending := true; endif;
  elsif done_pending then
    op := OP_DONE;
  elsif emit_done_pending then
    op := OP_EMIT_DONE;
  elsif tick_pending & !zeroize_seen then
    op := OP_TICK;
  elsif beat_offered & offer_kind = KF_HEADER & !frame_active then
    op := OP_HEADER;
  elsif beat_offered & offer_kind = KF_END & frame_active then
    op := OP_END;
  elsif seed_valid & seed_checked & !seed_fast & !zeroize_seen then
    op := OP_SEED;
  elsif desc_valid then
    op := OP_DESCRIPTOR;
  elsif grant_pending & !zeroize_seen then
    op := OP_GRANT;
    grant_pending := false;
  elsif !running & !orphan & !emitting & !zeroize_seen & exists k: key_t do key_state[k] = K_READY end then
    op := OP_SCHEDULE;
  endif;
  clear_scan();
end;

procedure engine_step();
begin
  switch op
  case OP_IDLE: engine_start();
  case OP_HEADER: engine_header();
  case OP_END: engine_end();
  case OP_DESCRIPTOR: engine_descriptor();
  case OP_SEED: engine_seed();
  case OP_TICK: engine_tick();
  case OP_ZEROIZE: engine_zeroize();
  case OP_DONE: engine_done();
  case OP_EMIT_DONE: engine_emit_done();
  case OP_SCHEDULE: engine_schedule();
  case OP_GRANT: engine_grant();
  else error "engine state";
  endswitch;
end;

procedure next_beat();
begin
  kf_valid := true;
  kf_link := sending_link;
  kf_block := sending_block;
  kf_generation := sending_generation;
  kf_ok := sending_ok;
  if sending_position = 0 then
    kf_kind := KF_HEADER;
  elsif sending_position <= BEATS then
    kf_kind := KF_DATA;
  else
    kf_kind := KF_END;
  endif;
  if sending_position = BEATS + 1 then
    sending := false;
    undefine sending_link;
    undefine sending_block;
    undefine sending_generation;
    sending_position := 0;
    sending_ok := true;
  else
    sending_position := sending_position + 1;
  endif;
end;

procedure clear_clock_values();
begin
  undefine beat_offered;
  undefine offer_kind;
  undefine beat_valid;
  undefine beat_kind;
  undefine beat_ok;
  undefine beat_tag;
  undefine beat_ready;
  undefine ingest_held;
end;

procedure clear_slice();
begin
  slice_full := false;
  undefine slice_kind;
  undefine slice_ok;
  undefine slice_tag;
end;

startstate
begin
  frame_active := false;
  op := OP_IDLE;
  step := 0;
  for k: key_t do clear_key(k); end;
  for j: seed_t do
    seed_state[j] := S_DESCRIBED;
    release_seed(j);
  end;
  for l: link_t do
    next_block[l] := 0;
    credit[l] := false;
    credit_age[l] := 0;
    generation[l] := 0;
    view_credit[l] := false;
    view_generation[l] := 0;
    view_acknowledged[l] := 0;
    for b: block_t do
      retired[l][b] := false;
      host[l][b] := H_IDLE;
      host_words[l][b] := 0;
      undefine host_slot[l][b];
    end;
  end;
  shared_used := 0;
  grant_pending := CREDITS > 0;
  grant_pointer := 0;
  grant_next := 0;
  withdrawals := 0;
  ready_stamp := 0;
  frame_active := false;
  frame_case := F_NONE;
  undefine frame_slot;
  undefine frame_link;
  undefine frame_block;
  undefine frame_generation;
  frame_word := 0;
  ingest_valid := false;
  ingest_seed := false;
  ingest_slot := 0;
  ingest_half := 0;
  ingest_tag := T_NONE;
  op := OP_IDLE;
  clear_scan();
  tick_pending := false;
  done_pending := false;
  emit_done_pending := false;
  zeroize_level := false;
  zeroize_seen := false;
  orphan := false;
  running := false;
  undefine running_slot;
  emitting := false;
  undefine emitting_slot;
  kf_valid := false;
  undefine kf_kind;
  undefine kf_link;
  undefine kf_block;
  undefine kf_generation;
  undefine kf_ok;
  clear_slice();
  data_open := true;
  header_open := false;
  end_open := true;
  end_ok := false;
  clear_clock_values();
  sending := false;
  undefine sending_link;
  undefine sending_block;
  undefine sending_generation;
  sending_position := 0;
  sending_ok := true;
  desc_valid := false;
  undefine desc_link;
  undefine desc_block;
  seed_valid := false;
  undefine seed_link_in;
  undefine seed_block_in;
  undefine seed_slot_in;
  undefine seed_word_in;
  seed_abort_in := false;
  seed_checked := false;
  seed_fast := false;
  seed_tables_written := false;
  faults := 0;
  ticks := 0;
  zeroized_once := false;
  wiped := false;
end;

-- one clock of key_control. pass_sequencer's ingest_ready and key_frame_rx's next beat
-- are inputs of the clock.
ruleset ingest_ready: boolean do
ruleset offer: boolean do
rule "clock"
  (ingest_ready | ingest_valid) & (!offer | sending)
==>
var kf_ready: boolean; frame_writing: boolean; key_take: boolean; key_load: boolean;
    seed_load: boolean; seed_pop: boolean; check_now: boolean; fast_now: boolean;
    slice_next: boolean; was_idle: boolean; header_next: boolean;
    load_slot: 0..KEY_SLOTS-1; load_half: 0..1; load_tag: tag_t; load_seed_slot: seed_t; load_seed_word: word_t;
begin
  -- the word in the ingest register leaves, and the sram ignores it while zeroizing
  ingest_held := ingest_valid;
  if ingest_valid & ingest_ready then
    if !zeroize_level then
      if ingest_seed then
        seed_data[ingest_slot][ingest_half] := ingest_tag;
      else
        key_data[ingest_slot][ingest_half] := ingest_tag;
      endif;
    endif;
    ingest_valid := false;
    ingest_seed := false;
    ingest_slot := 0;
    ingest_half := 0;
    ingest_tag := T_NONE;
  endif;

  -- kf_ready from registers and the kind on offer
  kf_ready := false;
  if kf_valid then
    switch kf_kind
    case KF_DATA: kf_ready := data_open;
    case KF_HEADER: kf_ready := header_open;
    else kf_ready := end_open;
    endswitch;
  endif;
  assert !(slice_full & kf_ready) "beat taken over a full input register";
  beat_offered := slice_full | kf_valid;
  beat_valid := slice_full | (kf_valid & kf_ready);
  if slice_full then
    offer_kind := slice_kind;
    beat_kind := slice_kind;
    beat_ok := slice_ok;
    beat_tag := slice_tag;
  elsif kf_valid then
    offer_kind := kf_kind;
    beat_kind := kf_kind;
    beat_ok := kf_ok;
    beat_tag := tag_of(kf_link, kf_block);
  endif;

  -- data paths and handshakes decide from this clock's registers
  frame_writing := frame_active & (frame_case = F_WRITE_BOUND | frame_case = F_WRITE_NEW)
                   & !zeroize_level & !zeroize_seen & frame_word < BEATS;
  key_take := beat_valid & beat_kind = KF_DATA & frame_writing & !engine_writes_ingest() & !ingest_valid;
  beat_ready := false;
  if beat_valid then
    switch beat_kind
    case KF_DATA:
      beat_ready := !frame_writing | key_take;
    case KF_HEADER:
      beat_ready := op = OP_HEADER & step = KEY_SLOTS;
    else
      beat_ready := (op = OP_END & step = 0) | (op = OP_IDLE & !frame_active);
    endswitch;
  endif;
  slice_next := beat_valid & !beat_ready;
  was_idle := op = OP_IDLE;
  header_next := op = OP_HEADER & step = KEY_SLOTS - 1;

  key_load := false;
  if key_take then
    key_load := true;
    load_slot := frame_slot;
    load_half := frame_word;
    load_tag := beat_tag;
  endif;

  -- a held seed beat is checked against its slot in one clock and taken in a later one
  seed_load := false;
  seed_pop := false;
  seed_tables_written := false;
  check_now := seed_valid & !seed_checked;
  fast_now := false;
  if check_now then fast_now := seed_for_data_path(); endif;
  if seed_valid then
    if zeroize_seen then
      seed_pop := true;
    elsif seed_checked & seed_fast & !zeroize_level & !ingest_valid & !engine_writes_ingest()
          & !engine_writes_seed_words() & !key_load then
      seed_load := true;
      seed_pop := true;
      load_seed_slot := seed_slot_in;
      load_seed_word := seed_word_in;
    endif;
  endif;

  engine_step();

  -- data path effects
  if key_load then
    assert load_tag != T_NONE "cleared word written";
    ingest_valid := true;
    ingest_seed := false;
    ingest_slot := load_slot;
    ingest_half := load_half;
    ingest_tag := load_tag;
    frame_word := frame_word + 1;
  endif;
  -- the word table is read and written in the clock that takes the beat
  if seed_load then
    ingest_valid := true;
    ingest_seed := true;
    ingest_slot := load_seed_slot;
    ingest_half := load_seed_word;
    ingest_tag := tag_of(seed_link_in, seed_block_in);
    seed_words[load_seed_slot] := load_seed_word + 1;
    if seed_state[load_seed_slot] = S_DESCRIBED then seed_state[load_seed_slot] := S_FILLING; endif;
  endif;
  if seed_pop then pop_seed(); endif;

  -- a check made while the engine writes the seed tables is made again
  if check_now & seed_valid then
    seed_checked := true;
    seed_fast := fast_now;
  endif;
  if seed_tables_written then seed_checked := false; endif;

  -- input register: a beat taken and not used waits, and its word is cleared while
  -- zeroize is high. Only a data or end beat can wait.
  if slice_next & !slice_full then
    slice_full := true;
    slice_kind := kf_kind;
    slice_ok := kf_ok;
    slice_tag := tag_of(kf_link, kf_block);
  elsif !slice_next then
    clear_slice();
  endif;
  if slice_full then
    assert slice_kind != KF_HEADER "header waits in the input register";
    if zeroize_level then slice_tag := T_NONE; endif;
  endif;
  if kf_valid & kf_ready then
    kf_valid := false;
    undefine kf_kind;
    undefine kf_link;
    undefine kf_block;
    undefine kf_generation;
    undefine kf_ok;
  endif;
  data_open := !slice_next;
  header_open := header_next & !slice_next;
  end_open := was_idle & !slice_next;

  -- key_frame_rx offers its next beat
  if offer & !kf_valid then next_beat(); endif;
  clear_clock_values();
end;
end;
end;

-- port A: one frame of a header, BEATS data beats and an end beat. With credits the
-- sender starts the block after the last one acknowledged when its view shows a credit,
-- and tags the frame with the view's generation.
ruleset l: link_t do
  ruleset ok: boolean do
    rule "start frame"
      !sending & next_block[l] < blocks_of(l) & (ok | faults < FAULTS)
      & (CREDITS = 0 | (view_credit[l] & view_acknowledged[l] = next_block[l]))
    ==>
    begin
      if !ok then faults := faults + 1; endif;
      sending := true;
      sending_link := l;
      sending_block := next_block[l];
      sending_generation := view_generation[l];
      sending_position := 0;
      sending_ok := ok;
      next_block[l] := next_block[l] + 1;
      view_credit[l] := false;
    end;
  end;

  -- a credit beat reaches the sender, any number of clocks late, and one that a later
  -- beat overtakes is lost. A newer generation sends again the block not acknowledged.
  rule "credit beat"
    CREDITS > 0
    & (view_credit[l] != credit[l] | view_generation[l] != generation[l]
       | view_acknowledged[l] != acknowledged(l))
  ==>
  begin
    if generation[l] > view_generation[l] & acknowledged(l) < next_block[l] then
      next_block[l] := acknowledged(l);
    endif;
    view_credit[l] := credit[l];
    view_generation[l] := generation[l];
    view_acknowledged[l] := acknowledged(l);
  end;
end;

-- host: a descriptor, then the seed words once it is accepted
ruleset l: link_t do
  ruleset b: block_t do
    rule "descriptor"
      DESCRIPTORS > 0 & host[l][b] = H_IDLE & !desc_valid & b < blocks_of(l)
    ==>
    begin
      host[l][b] := H_QUEUED;
      desc_valid := true;
      desc_link := l;
      desc_block := b;
    end;

    rule "seed word"
      host[l][b] = H_ACCEPTED & host_words[l][b] < WORDS & !seed_valid
    ==>
    begin
      seed_valid := true;
      seed_link_in := l;
      seed_block_in := b;
      seed_slot_in := host_slot[l][b];
      seed_word_in := host_words[l][b];
      seed_abort_in := false;
      seed_checked := false;
      host_words[l][b] := host_words[l][b] + 1;
    end;

    -- a clk_usb reset ends every reservation with an abort beat
    rule "seed abort"
      host[l][b] = H_ACCEPTED & !seed_valid & faults < FAULTS
    ==>
    begin
      faults := faults + 1;
      seed_valid := true;
      seed_link_in := l;
      seed_block_in := b;
      seed_slot_in := host_slot[l][b];
      seed_word_in := 0;
      seed_abort_in := true;
      seed_checked := false;
      host[l][b] := H_FINISHED;
    end;
  end;
end;

-- with REPEAT_TICKS the ticks go on after the count saturates
rule "timer tick"
  !tick_pending & (ticks < TICKS | REPEAT_TICKS > 0)
==>
begin
  if ticks < TICKS then ticks := ticks + 1; endif;
  tick_pending := true;
end;

rule "job done"
  (running | orphan) & !done_pending
==>
begin
  done_pending := true;
end;

rule "emission done"
  emitting & !emit_done_pending
==>
begin
  emit_done_pending := true;
end;

rule "zeroize"
  !zeroize_level & !zeroized_once & ZEROIZATIONS > 0
==>
begin
  zeroized_once := true;
  zeroize_level := true;
end;

rule "wipe done"
  zeroize_level & !wiped
==>
begin
  wiped := true;
  for k: key_t do for b: beat_t do key_data[k][b] := T_NONE; end; end;
  for j: seed_t do for w: word_t do seed_data[j][w] := T_NONE; end; end;
end;

rule "host clears the zeroized state"
  zeroize_level & wiped & zeroize_seen & !emitting
==>
begin
  zeroize_level := false;
end;

invariant "a block holds at most one key slot"
  forall a: key_t do forall b: key_t do
    (a != b & key_state[a] != K_FREE & key_state[b] != K_FREE)
    -> !(key_link[a] = key_link[b] & key_block[a] = key_block[b])
  end end;

invariant "a block holds at most one seed slot"
  forall a: seed_t do forall b: seed_t do
    (a != b & seed_state[a] != S_FREE & seed_state[b] != S_FREE)
    -> !(seed_link[a] = seed_link[b] & seed_block[a] = seed_block[b])
  end end;

invariant "pairs agree"
  forall k: key_t do
    (key_state[k] != K_FREE & key_paired[k])
    -> (seed_state[key_pair[k]] != S_FREE & seed_pair[key_pair[k]] = k & seed_link[key_pair[k]] = key_link[k]
        & seed_block[key_pair[k]] = key_block[k])
  end;

invariant "a key slot and a seed slot of one block are paired"
  forall k: key_t do forall j: seed_t do
    (key_state[k] != K_FREE & seed_state[j] != S_FREE & key_link[k] = seed_link[j] & key_block[k] = seed_block[j])
    -> (key_paired[k] & key_pair[k] = j)
  end end;

invariant "the shared count register follows the tables"
  CREDITS = 0 | shared_used = shared_count();

invariant "shared credits and shared slots within the shared pool"
  shared_count() <= KEY_SLOTS - LINKS;

invariant "outstanding credits have free key slots"
  credits_outstanding() <= free_keys();

invariant "every link keeps its reserved key slot"
  CREDITS = 0 | zeroize_seen | grant_pending | op = OP_GRANT
  | forall l: link_t do key_count(l) > 0 | credit[l] end;

invariant "no credit while zeroized"
  !zeroize_seen | forall l: link_t do !credit[l] end;

-- reached in every run with a withdrawal
cover "a first frame refused by its tag"
  WITHDRAWALS = 0 | frame_case = F_REFUSED;

cover "a withdrawal held back by a first frame"
  WITHDRAWALS = 0
  | (op = OP_TICK & step >= KEY_SLOTS + SEED_SLOTS & frame_active & frame_case = F_WRITE_NEW
     & step - KEY_SLOTS - SEED_SLOTS = frame_link & credit_age[frame_link] = 1 & key_count(frame_link) > 0);

invariant "no key word left in the input register while zeroized"
  !(zeroize_level & zeroize_seen & slice_full & slice_tag != T_NONE);

liveness "every slot is freed"
  (forall k: key_t do key_state[k] = K_FREE end) & (forall j: seed_t do seed_state[j] = S_FREE end)
  & (CREDITS = 0 | forall l: link_t do forall b: block_t do b < blocks_of(l) -> retired[l][b] end end);
