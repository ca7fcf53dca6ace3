-- group table, one rule per core_clk edge

const
  KEY_COUNT: 5;
  ROW_COUNT: 2;
  SLOT_COUNT: 2;
  STASH_COUNT: 2;
  KICK_BOUND: 2;
  CYCLE_BOUND: 2 + 4 * (KICK_BOUND + 1);
  NO_KEY: KEY_COUNT;
  NO_COMMAND: 2 * KEY_COUNT;

  -- Each rule below is 0 as specified. model.mk sets one of them to show
  -- that the checks catch the scheme it stands for.
  SNAPSHOT_RULE: 0;  -- in-hand and stash compared as at the read edge; 1: as at the issue edge; 2: as in the compare cycle
  STASH_RULE: 0;     -- 1: an add does not look for its key in the stash

type
  Key: 0..KEY_COUNT-1;
  KeyChoice: 0..KEY_COUNT;
  CommandChoice: 0..NO_COMMAND;
  Way: 0..1;
  Row: 0..ROW_COUNT-1;
  SlotIndex: 0..SLOT_COUNT-1;
  StashIndex: 0..STASH_COUNT-1;
  VictimChoice: 0..3;

  Entry: record
    valid: boolean;
    key: Key;
  end;

  EngineState: enum { IDLE, ADD_READ, ADD_WRITE, KICK_READ, KICK_WRITE,
                      DELETE_READ, DELETE_WRITE, RETRY_READ, RETRY_WRITE };

  Command: record
    valid: boolean;
    add: boolean;
    key: Key;
  end;

  Issue: record
    valid: boolean;
    key: Key;
    must_hit: boolean;
    register_hit: boolean;
  end;

  Read: record
    valid: boolean;
    key: Key;
    must_hit: boolean;
    must_miss: boolean;
    row_hit: boolean;
    register_hit: boolean;
  end;

var
  ways: array[Way] of array[Row] of array[SlotIndex] of Entry;
  in_hand: Entry;
  in_hand_way: Way;
  stash: array[StashIndex] of Entry;

  engine: EngineState;
  engine_key: Key;
  kicks: 0..KICK_BOUND;
  retry_index: StashIndex;
  cycles: 0..CYCLE_BOUND;
  command: Command;

  issue: Issue;
  read: Read;

  present: array[Key] of boolean;

-- Keys 0 to 3 share row 0 of both ways and key 4 has row 1 of way 1 to
-- itself, so that a chain can end in a free slot or fail.
function row_of(way: Way; key: Key): Row;
begin
  if way = 1 & key = 4 then return 1; end;
  return 0;
end;

function row_holds(way: Way; key: Key): boolean;
begin
  return exists s: SlotIndex do
    ways[way][row_of(way, key)][s].valid & ways[way][row_of(way, key)][s].key = key
  end;
end;

function rows_hold(key: Key): boolean;
begin
  return row_holds(0, key) | row_holds(1, key);
end;

function registers_hold(key: Key): boolean;
begin
  return (in_hand.valid & in_hand.key = key)
    | exists s: StashIndex do stash[s].valid & stash[s].key = key end;
end;

function stash_holds(key: Key): boolean;
begin
  return exists s: StashIndex do stash[s].valid & stash[s].key = key end;
end;

function stash_full(): boolean;
begin
  return forall s: StashIndex do stash[s].valid end;
end;

function free_slot(way: Way; row: Row): boolean;
begin
  return exists s: SlotIndex do !ways[way][row][s].valid end;
end;

function busy(key: Key): boolean;
begin
  return engine != IDLE & engine != RETRY_READ & engine != RETRY_WRITE & engine_key = key;
end;

function copies(key: Key): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for w: Way do
    for r: Row do
      for s: SlotIndex do
        if ways[w][r][s].valid then
          if ways[w][r][s].key = key then n := n + 1; end;
        end;
      end;
    end;
  end;
  if in_hand.valid then
    if in_hand.key = key then n := n + 1; end;
  end;
  for s: StashIndex do
    if stash[s].valid then
      if stash[s].key = key then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure clear_entry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure place(way: Way; key: Key);
var
  row: Row;
  done: boolean;
begin
  row := row_of(way, key);
  done := false;
  for s: SlotIndex do
    if !done & !ways[way][row][s].valid then
      ways[way][row][s].valid := true;
      ways[way][row][s].key := key;
      done := true;
    end;
  end;
  assert done "no free slot to write";
end;

procedure finish();
begin
  engine := IDLE;
  undefine engine_key;
  undefine kicks;
  undefine retry_index;
  cycles := 0;
end;

-- one insert engine step; the macros are free unless a lookup reads now
procedure engine_step(macros_free: boolean; victim: VictimChoice);
var
  row: Row;
  way: Way;
  slot: SlotIndex;
  moving: Entry;
begin
  if engine != IDLE then
    assert cycles < CYCLE_BOUND "insert engine did not finish within its bound";
    cycles := cycles + 1;
  end;

  switch engine
    case IDLE:
      if command.valid then
        engine_key := command.key;
        if issue.valid then
          if issue.key = command.key then issue.must_hit := false; end;
        end;
        if read.valid then
          if read.key = command.key then read.must_hit := false; end;
        end;

        -- an add or delete of a key in the stash needs no macro
        if command.add then
          if STASH_RULE = 0 & stash_holds(command.key) then
            present[command.key] := true;
            finish();
          else
            engine := ADD_READ;
          end;
        else
          if stash_holds(command.key) then
            for s: StashIndex do
              if stash[s].valid then
                if stash[s].key = command.key then clear_entry(stash[s]); end;
              end;
            end;
            present[command.key] := false;
            finish();
          else
            engine := DELETE_READ;
          end;
        end;
        undefine command;
        command.valid := false;
      elsif exists s: StashIndex do stash[s].valid end then
        for s: StashIndex do
          if isundefined(retry_index) & stash[s].valid then retry_index := s; end;
        end;
        engine := RETRY_READ;
      end;

    case ADD_READ:
      if macros_free then engine := ADD_WRITE; end;

    case ADD_WRITE:
      if macros_free then
        if rows_hold(engine_key) then
          present[engine_key] := true;
          finish();
        elsif stash_full() then
          finish();
        elsif free_slot(0, row_of(0, engine_key)) then
          place(0, engine_key);
          present[engine_key] := true;
          finish();
        elsif free_slot(1, row_of(1, engine_key)) then
          place(1, engine_key);
          present[engine_key] := true;
          finish();
        else
          -- write the new key over a victim, which moves to the in-hand
          -- register at the same edge
          way := victim / 2;
          slot := victim % 2;
          row := row_of(way, engine_key);
          in_hand := ways[way][row][slot];
          in_hand_way := 1 - way;
          ways[way][row][slot].key := engine_key;
          kicks := 1;
          engine := KICK_READ;
        end;
      end;

    case KICK_READ:
      if macros_free then engine := KICK_WRITE; end;

    case KICK_WRITE:
      row := row_of(in_hand_way, in_hand.key);
      if free_slot(in_hand_way, row) then
        if macros_free then
          place(in_hand_way, in_hand.key);
          clear_entry(in_hand);
          undefine in_hand_way;
          present[engine_key] := true;
          finish();
        end;
      elsif kicks < KICK_BOUND then
        if macros_free then
          slot := victim % 2;
          moving := ways[in_hand_way][row][slot];
          ways[in_hand_way][row][slot] := in_hand;
          in_hand := moving;
          in_hand_way := 1 - in_hand_way;
          kicks := kicks + 1;
          engine := KICK_READ;
        end;
      else
        -- the chain failed: its last entry goes to the stash, no macro needed
        assert !stash_full() "stash overflow: a group is lost";
        for s: StashIndex do
          if in_hand.valid & !stash[s].valid then
            stash[s] := in_hand;
            clear_entry(in_hand);
          end;
        end;
        undefine in_hand_way;
        present[engine_key] := true;
        finish();
      end;

    case DELETE_READ:
      if macros_free then engine := DELETE_WRITE; end;

    case DELETE_WRITE:
      if macros_free then
        for w: Way do
          for s: SlotIndex do
            if ways[w][row_of(w, engine_key)][s].valid then
              if ways[w][row_of(w, engine_key)][s].key = engine_key then
                clear_entry(ways[w][row_of(w, engine_key)][s]);
              end;
            end;
          end;
        end;
        present[engine_key] := false;
        finish();
      end;

    case RETRY_READ:
      if macros_free then engine := RETRY_WRITE; end;

    case RETRY_WRITE:
      if macros_free then
        moving := stash[retry_index];
        if free_slot(0, row_of(0, moving.key)) then
          place(0, moving.key);
          clear_entry(stash[retry_index]);
        elsif free_slot(1, row_of(1, moving.key)) then
          place(1, moving.key);
          clear_entry(stash[retry_index]);
        end;
        finish();
      end;
  endswitch;
end;

startstate "after the table clear"
begin
  for w: Way do
    for r: Row do
      for s: SlotIndex do clear_entry(ways[w][r][s]); end;
    end;
  end;
  clear_entry(in_hand);
  undefine in_hand_way;
  for s: StashIndex do clear_entry(stash[s]); end;
  engine := IDLE;
  undefine engine_key;
  undefine kicks;
  undefine retry_index;
  cycles := 0;
  undefine command;
  command.valid := false;
  undefine issue;
  issue.valid := false;
  undefine read;
  read.valid := false;
  for k: Key do present[k] := false; end;
end;

-- One core_clk edge. A lookup may be accepted when none was accepted at the
-- previous edge. A command reaches the engine when none is waiting and no
-- other command is under way, since the engine applies them one at a time.
ruleset lookup_key: KeyChoice; command_choice: CommandChoice; victim: VictimChoice do
  rule "clock edge"
    (lookup_key = NO_KEY | !issue.valid)
    & (command_choice = NO_COMMAND | (!command.valid & (engine = IDLE | engine = RETRY_READ | engine = RETRY_WRITE)))
    & (victim = 0 | engine = ADD_WRITE | engine = KICK_WRITE)
  ==>
  var
    hit: boolean;
    macros_free: boolean;
  begin
    macros_free := !issue.valid;

    -- result register: compare of the rows read at the previous edge
    if read.valid then
      if SNAPSHOT_RULE = 2 then
        hit := read.row_hit | registers_hold(read.key);
      else
        hit := read.row_hit | read.register_hit;
      end;
      if read.must_hit then
        assert hit "lookup missed a group that was present before and after it";
      end;
      if read.must_miss then
        assert !hit "lookup found a group deleted before its read";
      end;
      undefine read;
      read.valid := false;
    end;

    -- both macros sample the rows of the lookup accepted at the previous edge
    if issue.valid then
      read.valid := true;
      read.key := issue.key;
      read.must_hit := issue.must_hit;
      read.must_miss := !present[issue.key] & !busy(issue.key);
      read.row_hit := rows_hold(issue.key);
      if SNAPSHOT_RULE = 0 then
        read.register_hit := registers_hold(issue.key);
      elsif SNAPSHOT_RULE = 1 then
        read.register_hit := issue.register_hit;
      end;
      undefine issue;
      issue.valid := false;
    end;

    -- a new lookup is accepted
    if lookup_key != NO_KEY then
      issue.valid := true;
      issue.key := lookup_key;
      issue.must_hit := present[lookup_key] & !busy(lookup_key);
      if SNAPSHOT_RULE = 1 then
        issue.register_hit := registers_hold(lookup_key);
      end;
    end;

    engine_step(macros_free, victim);

    -- a command from the command queue
    if command_choice != NO_COMMAND then
      command.valid := true;
      command.add := command_choice < KEY_COUNT;
      command.key := command_choice % KEY_COUNT;
    end;
  end;
end;

invariant "every group is held in at most one place"
  forall k: Key do copies(k) <= 1 end;

invariant "a present group is held somewhere"
  forall k: Key do !present[k] | busy(k) | copies(k) = 1 end;

invariant "a deleted group is held nowhere"
  forall k: Key do present[k] | busy(k) | copies(k) = 0 end;

invariant "the in-hand register is used only by a chain"
  in_hand.valid = (engine = KICK_READ | engine = KICK_WRITE);

cover "chain of two kicks" engine = KICK_WRITE & kicks = KICK_BOUND;
cover "stash in use" exists s: StashIndex do stash[s].valid end;

liveness "insert engine returns to idle"
  engine = IDLE & !command.valid;
