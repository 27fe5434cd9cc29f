-- Dictionary pipeline of the field decoder, one rule firing per clk_core cycle.
--
-- Groups of two lanes flow SEQ -> XBR -> PCK -> OPR -> WBK. XBR presents the bank
-- read address, so the RAM data reaches PCK. PCK takes the youngest in-flight result
-- of the same key from the WBK group or from the group that left WBK one cycle
-- earlier (history), else the bank data, and registers a lane select against the
-- group in OPR. OPR uses that select on the WBK result registers (the next-window
-- bypass). WBK writes the RAM at the same edge at which XBR reads it, and the read
-- returns the old data. rec_ready reaches the stage enables through two registers,
-- so up to two groups leave WBK after rec_ready falls, and the record port holds
-- OUTPUT_DEPTH groups (OUT register and skid buffer). A stall holds every stage,
-- the RAM read and write enables, the bank data and the history.
--
-- Size: two lanes, two banks. Key K (bank 0, entry 0) is tracked with data. Key J
-- (bank 0, entry 1) is in the same bank, so K and J never go out in one group. Key O
-- (bank 1) lets K sit in either lane. Lanes, banks and entries are each symmetric in
-- the design, so this choice of K covers every key. Field kinds: K increment (read and
-- write), K read only (copy or default with the presence bit clear), J increment, O
-- increment.
--
-- Data: a K value is stored as its version relative to the value that a sequential
-- decoder holds for K, so 0 is current and every K increment shifts all stored
-- versions down by one. Each K lane must see version 0 at OPR. Values of J and O
-- are not tracked, and a lane is cleared once it can no longer affect K: an O lane
-- after SEQ, a J lane after its bank read at XBR, a read-only K lane after OPR.
-- The key compares are exact, so these lanes could only matter through a wrong
-- compare, which the model does not contain. Groups keep their valid bit and tag.
--
-- Left out: lanes 3 to 8 and banks 2 to 15, strings (their pairs behave as banks),
-- values of keys other than K, the window queue and the descriptor side of SEQ
-- (new fields arrive in any order, any cycle), message boundaries, the register port
-- (DICT_CMD reads and writes), the core reset, and record contents other than their
-- order.

const
  LANES: 2;
  VERSIONS: 8;
  OUTPUT_DEPTH: 3;

type
  lane_t: 0..LANES-1;
  select_t: 0..LANES;
  kind_t: enum { K_INC, K_READ, J_INC, O_INC };
  choice_t: 0..4;
  version_t: 0..VERSIONS-1;
  depth_t: 0..OUTPUT_DEPTH;

  field_t: record
    valid: boolean;
    kind: kind_t;
    value: version_t;
  end;

  group_t: record
    valid: boolean;
    tag: boolean;
    lane: array [lane_t] of field_t;
    bypass: array [lane_t] of select_t;
  end;

var
  carry: field_t;
  xbr: group_t;
  pck: group_t;
  opr: group_t;
  wbk: group_t;
  history: group_t;
  bank0_data: version_t;
  stored_k: version_t;
  seq_tag: boolean;
  expect_tag: boolean;
  port: array [0..OUTPUT_DEPTH-1] of boolean;
  port_count: depth_t;
  ready_q1: boolean;
  ready_q2: boolean;

-- key and bank rules

function bank_of(kind: kind_t): 0..1;
begin
  if kind = O_INC then
    return 1;
  end;
  return 0;
end;

function is_k(kind: kind_t): boolean;
begin
  return kind = K_INC | kind = K_READ;
end;

function same_key(a: kind_t; b: kind_t): boolean;
begin
  if is_k(a) then
    return is_k(b);
  end;
  return a = b;
end;

function writes(kind: kind_t): boolean;
begin
  return kind != K_READ;
end;

function kind_of(choice: choice_t): kind_t;
begin
  switch choice
    case 1: return K_INC;
    case 2: return K_READ;
    case 3: return J_INC;
  else
    return O_INC;
  end;
end;

-- idle groups and lanes hold no data

procedure clear_field(var f: field_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_group(var g: group_t);
begin
  undefine g;
  g.valid := false;
end;

-- stages that a lane of each kind still affects: 0 XBR, 1 PCK, 2 OPR, 3 WBK, 4 history

function live(kind: kind_t; stage: 0..4): boolean;
begin
  switch kind
    case K_INC: return true;
    case K_READ: return stage <= 2;
    case J_INC: return stage = 0;
  else
    return false;
  end;
end;

procedure tidy_group(var g: group_t; stage: 0..4);
begin
  if !g.valid then
    clear_group(g);
  else
    if stage = 4 then
      undefine g.tag;
    end;
    for l: lane_t do
      if g.lane[l].valid then
        if !live(g.lane[l].kind, stage) then
          clear_field(g.lane[l]);
        end;
      end;
      if !g.lane[l].valid | stage != 2 then
        undefine g.bypass[l];
      end;
      if !g.lane[l].valid then
        clear_field(g.lane[l]);
      elsif stage <= 1 then
        undefine g.lane[l].value;
      end;
    end;
  end;
end;

-- a K increment moved the sequential decoder on by one version

procedure age(var g: group_t);
begin
  if g.valid then
    for l: lane_t do
      if g.lane[l].valid then
        if is_k(g.lane[l].kind) & !isundefined(g.lane[l].value) then
          g.lane[l].value := (g.lane[l].value + VERSIONS - 1) % VERSIONS;
        end;
      end;
    end;
  end;
end;

procedure age_all();
begin
  stored_k := (stored_k + VERSIONS - 1) % VERSIONS;
  if !isundefined(bank0_data) then
    bank0_data := (bank0_data + VERSIONS - 1) % VERSIONS;
  end;
  age(opr);
  age(wbk);
  age(history);
end;

-- lane of a group that writes a key (at most one does), LANES if none

function writer(g: group_t; kind: kind_t): select_t;
begin
  if g.valid then
    for m: lane_t do
      if g.lane[m].valid then
        if writes(g.lane[m].kind) & same_key(g.lane[m].kind, kind) then
          return m;
        end;
      end;
    end;
  end;
  return LANES;
end;

startstate
begin
  clear_field(carry);
  clear_group(xbr);
  clear_group(pck);
  clear_group(opr);
  clear_group(wbk);
  clear_group(history);
  undefine bank0_data;
  stored_k := 0;
  seq_tag := false;
  expect_tag := false;
  undefine port;
  port_count := 0;
  ready_q1 := false;
  ready_q2 := false;
end;

ruleset ready: boolean; first: choice_t; second: choice_t do
  rule "clock"
    (second = 0 | first != 0)
    & (second = 0 | !carry.valid)
    & (ready_q2 | (first = 0 & second = 0))
  ==>
  var
    fields: array [0..1] of field_t;
    count: 0..2;
    formed: group_t;
    next_opr: group_t;
    next_wbk: group_t;
    next_stored: version_t;
    next_bank0: version_t;
    source: select_t;
    base: version_t;
    moved: 0..LANES;
    reads: 0..LANES;
  begin
    -- record port: the sink takes the oldest group
    if ready & port_count > 0 then
      assert port[0] = expect_tag "groups leave out of order";
      expect_tag := !expect_tag;
      for i: 0..OUTPUT_DEPTH-2 do
        if i + 1 < port_count then
          port[i] := port[i + 1];
        end;
      end;
      port_count := port_count - 1;
      undefine port[port_count];
    end;

    if ready_q2 then
      -- WBK: the group leaves for the record port and writes the RAM
      next_stored := stored_k;
      if wbk.valid then
        assert port_count < OUTPUT_DEPTH "a group is lost at the record port";
        port[port_count] := wbk.tag;
        port_count := port_count + 1;
        for l: lane_t do
          if wbk.lane[l].valid then
            if wbk.lane[l].kind = K_INC then
              next_stored := wbk.lane[l].value;
            end;
          end;
        end;
      end;

      -- XBR: bank 0 read, which sees the RAM as it was before this edge
      undefine next_bank0;
      reads := 0;
      if xbr.valid then
        for l: lane_t do
          if xbr.lane[l].valid then
            if bank_of(xbr.lane[l].kind) = 0 then
              reads := reads + 1;
              if is_k(xbr.lane[l].kind) then
                next_bank0 := stored_k;
              end;
            end;
          end;
        end;
      end;
      assert reads <= 1 "two reads of one bank in one cycle";

      -- PCK: forwarding from WBK and history, bypass select against OPR
      next_opr := pck;
      if pck.valid then
        for l: lane_t do
          if pck.lane[l].valid then
            next_opr.bypass[l] := writer(opr, pck.lane[l].kind);
            if is_k(pck.lane[l].kind) then
              source := writer(wbk, pck.lane[l].kind);
              if source != LANES then
                next_opr.lane[l].value := wbk.lane[source].value;
              else
                source := writer(history, pck.lane[l].kind);
                if source != LANES then
                  next_opr.lane[l].value := history.lane[source].value;
                else
                  next_opr.lane[l].value := bank0_data;
                end;
              end;
            end;
          end;
        end;
      end;
      tidy_group(next_opr, 2);

      -- OPR: bypass from the WBK result registers, then the operator
      next_wbk := opr;
      moved := 0;
      if opr.valid then
        for l: lane_t do
          if opr.lane[l].valid then
            if is_k(opr.lane[l].kind) then
              if opr.bypass[l] != LANES then
                base := wbk.lane[opr.bypass[l]].value;
              else
                base := opr.lane[l].value;
              end;
              assert base = moved "a K lane sees another base than the sequential decoder";
              if opr.lane[l].kind = K_INC then
                moved := moved + 1;
                next_wbk.lane[l].value := moved;
              else
                next_wbk.lane[l].value := base;
              end;
            end;
          end;
        end;
      end;
      tidy_group(next_wbk, 3);

      -- SEQ: carried field first, then new fields, cut where a bank repeats
      count := 0;
      if carry.valid then
        fields[count] := carry;
        count := count + 1;
      end;
      if first != 0 then
        clear_field(fields[count]);
        fields[count].valid := true;
        fields[count].kind := kind_of(first);
        count := count + 1;
      end;
      if second != 0 then
        clear_field(fields[count]);
        fields[count].valid := true;
        fields[count].kind := kind_of(second);
        count := count + 1;
      end;
      clear_group(formed);
      clear_field(carry);
      if count > 0 then
        formed.valid := true;
        formed.tag := seq_tag;
        seq_tag := !seq_tag;
        formed.lane[0] := fields[0];
        clear_field(formed.lane[1]);
        if count = 2 then
          if bank_of(fields[1].kind) != bank_of(fields[0].kind) then
            formed.lane[1] := fields[1];
          else
            carry := fields[1];
          end;
        end;
      end;
      tidy_group(formed, 0);

      -- every stage moves at once
      history := wbk;
      tidy_group(history, 4);
      wbk := next_wbk;
      opr := next_opr;
      pck := xbr;
      tidy_group(pck, 1);
      xbr := formed;
      stored_k := next_stored;
      if isundefined(next_bank0) then
        undefine bank0_data;
      else
        bank0_data := next_bank0;
      end;
      for i: 1..LANES do
        if i <= moved then
          age_all();
        end;
      end;
    end;

    -- rec_ready reaches the stage enables through two registers
    ready_q2 := ready_q1;
    ready_q1 := ready;
  end;
end;

liveness "the pipeline drains"
  !carry.valid & !xbr.valid & !pck.valid & !opr.valid & !wbk.valid & port_count = 0;
