-- APB request and acknowledge toggle handshake between clk_apb and clk_core.
--
-- The APB side toggles req and holds the access until the synchronized ack equals
-- req. The core side performs the access when its synchronized req differs from ack,
-- then toggles ack. A DESC_CMD or DICT_CMD access first waits on the core side for
-- its RAM port, which may stay busy for any number of core edges, and the core takes
-- no other request meanwhile. The core side's handshake reset drops such a waiting
-- command. Each side synchronizes both raw resets through two flops and ORs
-- them into its own handshake reset register, which clears its toggle and the
-- synchronizer of the other side's toggle. The APB side stretches its handshake
-- reset by APB_STRETCH cycles, the core side by CORE_STRETCH cycles. An access that
-- meets the APB side's own reset is dropped (pready stays low, the master is reset
-- with it). Any other access completes with pslverr while the APB side's handshake
-- reset register or either of its synchronized resets is high. The synchronized
-- resets must refuse it one cycle ahead of the register: after a completed access
-- both toggles are 1, the core clears ack within three core cycles of core_rst_n,
-- and a request that toggles req to 0 in that window would otherwise meet the
-- cleared ack and complete without pslverr, never performed.
--
-- Clocks: a rule fires per edge of either clock. At least CORE_EDGES core edges fall
-- between two APB edges (the clocks are 1 GHz and 100 MHz), and any number may. With
-- one, the core can still take a request after the APB side has refused it. A raw
-- reset may be asserted or released between any two edges, stays asserted for at
-- least four APB edges, and at most RESETS assertions happen after the power-up
-- reset, so that a hang cannot be hidden behind a later reset.
--
-- Checks: the core performs no access twice and none after it was refused, an access
-- that completes without pslverr was performed, an access that starts within seven
-- APB cycles of the later reset release is refused, a register access out of reset
-- is answered within ANSWER_LIMIT APB edges however busy the RAM ports are (so it
-- never waits behind a command that a reset cut off), and the APB side can always
-- return to idle. Note that an access can be performed and still complete with
-- pslverr, when the core reset arrives after the core performed it and before ack
-- returned.
--
-- Left out: the address, data and register contents (an access is only its count of
-- core-side performances), the core's own answer (read data and refused writes),
-- clock ratios below three, metastability beyond the order of edges, and scan.

const
  APB_STRETCH: 4;
  CORE_STRETCH: 4;
  RESET_MIN: 4;
  RESETS: 3;
  REFUSED_AFTER: 7;
  CORE_EDGES: 3;
  ANSWER_LIMIT: 3;

type
  stretch_t: 0..4;
  hold_t: 0..RESET_MIN;
  since_t: 0..REFUSED_AFTER;
  edges_t: 0..CORE_EDGES;
  answer_wait_t: 0..ANSWER_LIMIT;
  slave_t: enum { IDLE, WAIT };
  answer_t: enum { OPEN, DONE, REFUSED, DROPPED };

var
  -- raw resets and their environment
  apb_rst: boolean;
  core_rst: boolean;
  apb_hold: hold_t;
  core_hold: hold_t;
  resets_left: 0..RESETS;
  since_release: since_t;
  core_edges: edges_t;

  -- APB side
  a_apb1: boolean;
  a_apb2: boolean;
  a_core1: boolean;
  a_core2: boolean;
  a_hs: boolean;
  a_count: stretch_t;
  req: boolean;
  ack1: boolean;
  ack2: boolean;
  slave: slave_t;

  -- core side
  c_core1: boolean;
  c_core2: boolean;
  c_apb1: boolean;
  c_apb2: boolean;
  c_hs: boolean;
  c_count: stretch_t;
  req1: boolean;
  req2: boolean;
  ack: boolean;
  waiting: boolean;

  -- the access held on the APB side
  command: boolean;
  performed: 0..1;
  answer: answer_t;
  answer_wait: answer_wait_t;

startstate
begin
  apb_rst := true;
  core_rst := true;
  apb_hold := 0;
  core_hold := 0;
  resets_left := RESETS;
  since_release := 0;
  core_edges := 0;
  a_apb1 := true;
  a_apb2 := true;
  a_core1 := true;
  a_core2 := true;
  a_hs := true;
  a_count := APB_STRETCH;
  req := false;
  ack1 := false;
  ack2 := false;
  slave := IDLE;
  c_core1 := true;
  c_core2 := true;
  c_apb1 := true;
  c_apb2 := true;
  c_hs := true;
  c_count := CORE_STRETCH;
  req1 := false;
  req2 := false;
  ack := false;
  waiting := false;
  command := false;
  performed := 0;
  answer := DONE;
  answer_wait := 0;
end;

-- raw resets

rule "assert apb_rst_n"
  !apb_rst & resets_left > 0
==>
begin
  apb_rst := true;
  apb_hold := 0;
  resets_left := resets_left - 1;
  since_release := 0;
end;

rule "release apb_rst_n"
  apb_rst & apb_hold = RESET_MIN
==>
begin
  apb_rst := false;
  undefine apb_hold;
end;

rule "assert core_rst_n"
  !core_rst & resets_left > 0
==>
begin
  core_rst := true;
  core_hold := 0;
  resets_left := resets_left - 1;
  since_release := 0;
end;

rule "release core_rst_n"
  core_rst & core_hold = RESET_MIN
==>
begin
  core_rst := false;
  undefine core_hold;
end;

-- clk_core edge, with the RAM port of a waiting command free or busy

ruleset ram_free: boolean do
  rule "clk_core"
    true
  ==>
  var
    start: boolean;
  begin
    start := c_core2 | c_apb2;
    if c_hs then
      ack := false;
      req1 := false;
      req2 := false;
      waiting := false;
    else
      if waiting then
        if ram_free then
          assert performed = 0 "the core performs an access twice";
          assert answer != REFUSED "the core performs an access that was refused";
          performed := 1;
          ack := !ack;
          waiting := false;
        end;
      elsif req2 != ack then
        if command then
          waiting := true;
        else
          assert performed = 0 "the core performs an access twice";
          assert answer != REFUSED "the core performs an access that was refused";
          performed := 1;
          ack := !ack;
        end;
      end;
      req2 := req1;
      req1 := req;
    end;
    c_hs := start | c_count != 0;
    if start then
      c_count := CORE_STRETCH;
    elsif c_count != 0 then
      c_count := c_count - 1;
    end;
    c_core2 := c_core1;
    c_core1 := core_rst;
    c_apb2 := c_apb1;
    c_apb1 := apb_rst;
    if core_edges < CORE_EDGES then
      core_edges := core_edges + 1;
    end;
  end;
end;

-- clk_apb edge, with or without a new access from the master, which is a register
-- access or a command

ruleset access: boolean; is_command: boolean do
  rule "clk_apb"
    core_edges = CORE_EDGES & (!access | (slave = IDLE & !a_apb2)) & (access | !is_command)
  ==>
  var
    start: boolean;
  begin
    start := a_apb2 | a_core2;

    -- the slave, from the synchronized resets, the handshake reset and ack
    if a_apb2 then
      if slave = WAIT then
        answer := DROPPED;
      end;
      slave := IDLE;
    elsif a_hs | start then
      if slave = WAIT then
        answer := REFUSED;
      end;
      slave := IDLE;
    elsif access then
      assert since_release = REFUSED_AFTER | apb_rst | core_rst
        "an access soon after the reset release is not refused";
      req := !req;
      command := is_command;
      performed := 0;
      answer := OPEN;
      slave := WAIT;
    elsif slave = WAIT & ack2 = req then
      assert performed = 1 "an access completes without pslverr but was not performed";
      answer := DONE;
      slave := IDLE;
    end;

    -- time a register access has waited out of reset
    if slave = WAIT & !command & !apb_rst & !core_rst then
      assert answer_wait < ANSWER_LIMIT "a register access is not answered in time";
      answer_wait := answer_wait + 1;
    else
      answer_wait := 0;
    end;

    -- toggle and its synchronizer
    if a_hs then
      req := false;
      ack1 := false;
      ack2 := false;
    else
      ack2 := ack1;
      ack1 := ack;
    end;

    -- handshake reset register and its stretch
    a_hs := start | a_count != 0;
    if start then
      a_count := APB_STRETCH;
    elsif a_count != 0 then
      a_count := a_count - 1;
    end;
    a_apb2 := a_apb1;
    a_apb1 := apb_rst;
    a_core2 := a_core1;
    a_core1 := core_rst;

    -- reset lengths and the time since the later release
    if apb_rst then
      if apb_hold < RESET_MIN then
        apb_hold := apb_hold + 1;
      end;
    end;
    if core_rst then
      if core_hold < RESET_MIN then
        core_hold := core_hold + 1;
      end;
    end;
    if !apb_rst & !core_rst & since_release < REFUSED_AFTER then
      since_release := since_release + 1;
    end;
    core_edges := 0;
  end;
end;

liveness "the APB side returns to idle"
  slave = IDLE;
