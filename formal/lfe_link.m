-- CONSTANTS

const
  CLK_EDGES_MIN : 2;                  -- clk edges per hclk period (2.7 to 2.8 real)
  CLK_EDGES_MAX : 3;
  CLK_RESET_STRETCH : 12;             -- count loaded in every reset cycle of the clk domain
  ACK_CLEAR_COUNT : 9;                -- stretch count at which the clk acknowledge toggles clear
  HRESET_STRETCH : 8;                 -- count loaded while the synchronized hclk reset is high
  SWEEP_CYCLES : 2;                   -- stands for 256 or 1,024 write slots
  LINK_SETTLE : 2;                    -- hclk cycles after hresetn before the view is sampled
  RESET_BUDGET : 2;                   -- reset pulses of either kind per trace
  WAIT_FOR_LINK : true;
  LATE_RESOLUTION : true;             -- a synchronizer may take a changed input one edge late

  -- crossing bounds, in hclk edges after the event
  RISE_AFTER_RESET : 1;
  RISE_AFTER_RST_N : 2;
  FALL_AFTER_RESET : 3;
  LINK_AFTER_HRESETN : 4;
  PENDING_CLEAR : 5;
  READ_WAIT : 6;
  CHECKED_BOUND : 0;                  -- the one bound checked in this run, 0 for none

  RISE_AFTER_RESET_BOUND : 3;
  RISE_AFTER_RST_N_BOUND : 5;
  FALL_AFTER_RESET_BOUND : 9;
  LINK_AFTER_HRESETN_BOUND : 9;
  PENDING_CLEAR_BOUND : 5;
  READ_WAIT_BOUND : 7;
  TIMER_MAX : 31;

-- TYPES

type
  stamp_t : 0..2;                     -- 0 marks a value made by a reset
  wire_t : record
    value : boolean;
    stamp : stamp_t;
  end;
  sync_t : record
    first : wire_t;
    second : wire_t;
    late : boolean;
  end;
  stretch_t : 0..CLK_RESET_STRETCH;
  hold_t : 0..HRESET_STRETCH;
  sweep_t : 0..SWEEP_CYCLES;
  edges_t : 0..CLK_EDGES_MAX;
  timer_t : 0..TIMER_MAX;
  access_t : enum { NoAccess, CommitWrite, BoundWrite, CounterRead };
  phase_t : enum { Idle, Address, CommitData, BoundData, LinkWait, ReadStart, ReadWait };
  link_t : enum { Settle, SeeHigh, SeeLow, Ready };

-- STATE

var
  edges : edges_t;
  resets_left : 0..RESET_BUDGET;

  -- inputs
  rst_n : boolean;
  hresetn : boolean;

  -- hclk side
  link_hclk_reset : boolean;
  commit_request : wire_t;
  read_request : wire_t;
  commit_ack_seen : boolean;
  read_ack_seen : boolean;
  commit_pending : boolean;
  pending_stamp : stamp_t;
  phase : phase_t;
  access : access_t;
  link : link_t;
  settle : 0..LINK_SETTLE;

  -- clk side
  commit_ack : boolean;
  read_ack : boolean;
  commit_seen : wire_t;
  read_seen : wire_t;
  read_issue : boolean;
  read_return : boolean;
  issue_stamp : stamp_t;
  return_stamp : stamp_t;
  reset_stretch : stretch_t;
  hreset_hold : hold_t;
  staged : boolean;
  staged_stamp : stamp_t;
  sweep : sweep_t;
  table_ready : boolean;
  read_data : stamp_t;

  -- into clk
  rst_sync : sync_t;
  hreset_sync : sync_t;
  commit_sync : sync_t;
  read_sync : sync_t;

  -- into hclk
  clk_reset_sync : sync_t;
  hreset_view_sync : sync_t;
  commit_ack_sync : sync_t;
  read_ack_sync : sync_t;

  -- ghost
  shadow_kept : boolean;
  captured : stamp_t;
  commit_live : boolean;
  live_stamp : stamp_t;
  timer_armed : boolean;
  timer : timer_t;
  timer_seen : boolean;               -- fall: CLK_IN_RESET seen high, pending: commit captured

-- FUNCTIONS

function wire (v : boolean; s : stamp_t) : wire_t;
var w : wire_t;
begin
  w.value := v;
  w.stamp := s;
  return w;
end;

function flag (v : boolean) : wire_t;
begin
  return wire(v, 0);
end;

function may_resolve_late (s : sync_t; source : wire_t) : boolean;
begin
  return LATE_RESOLUTION & !s.late & s.first != source;
end;

procedure sample (var s : sync_t; source : wire_t; late : boolean);
begin
  s.second := s.first;
  if !late then
    s.first := source;
  end;
  s.late := late;
end;

procedure clear_sync (var s : sync_t; v : wire_t);
begin
  s.first := v;
  s.second := v;
  s.late := false;
end;

function clk_in_reset_flag () : boolean;
begin
  return reset_stretch > 0;
end;

function hreset_view_flag () : boolean;
begin
  return hreset_hold > 0;
end;

procedure arm_timer ();
begin
  timer_armed := true;
  timer := 0;
  timer_seen := false;
end;

procedure disarm_timer ();
begin
  timer_armed := false;
  undefine timer;
  undefine timer_seen;
end;

-- CLK EDGE

ruleset late_rst : boolean; late_hreset : boolean; late_commit : boolean; late_read : boolean do
rule "clk edge"
  edges < CLK_EDGES_MAX
  & (!late_rst | may_resolve_late(rst_sync, flag(!rst_n)))
  & (!late_hreset | may_resolve_late(hreset_sync, flag(link_hclk_reset)))
  & (!late_commit | may_resolve_late(commit_sync, commit_request))
  & (!late_read | may_resolve_late(read_sync, read_request))
==>
var
  reset : boolean;
  hclk_reset_seen : boolean;
  follow : boolean;
  commit_in : wire_t;
  read_in : wire_t;
  stretch_now : stretch_t;
  staged_now : boolean;
begin
  reset := rst_sync.second.value;
  hclk_reset_seen := hreset_sync.second.value;
  commit_in := commit_sync.second;
  read_in := read_sync.second;
  stretch_now := reset_stretch;
  staged_now := staged;
  follow := reset | stretch_now > 0 | hclk_reset_seen | hreset_hold > 0;

  -- bound timers
  if CHECKED_BOUND = RISE_AFTER_RESET & reset & stretch_now != CLK_RESET_STRETCH & !timer_armed then
    arm_timer();
  end;
  if CHECKED_BOUND = FALL_AFTER_RESET & reset then
    arm_timer();
  end;
  if CHECKED_BOUND = PENDING_CLEAR & timer_armed & staged_now & !timer_seen then
    timer := 0;
  end;

  -- hresetn view
  if hclk_reset_seen then
    hreset_hold := HRESET_STRETCH;
  elsif hreset_hold > 0 then
    hreset_hold := hreset_hold - 1;
  end;

  if reset then
    -- synchronous reset
    reset_stretch := CLK_RESET_STRETCH;
    staged := false;
    undefine staged_stamp;
    sweep := SWEEP_CYCLES;
    table_ready := false;
    commit_live := false;
    undefine live_stamp;
    read_issue := false;
    read_return := false;
    undefine issue_stamp;
    undefine return_stamp;
    commit_seen := commit_in;
    read_seen := read_in;
  else
    if stretch_now > 0 then
      reset_stretch := stretch_now - 1;
    end;

    -- acknowledge toggles cleared late in the stretch
    if stretch_now = ACK_CLEAR_COUNT then
      commit_ack := false;
      read_ack := false;
    elsif read_return then
      read_data := return_stamp;
      read_ack := !read_ack;
    end;

    -- read pipeline
    read_return := read_issue;
    if read_issue then
      return_stamp := issue_stamp;
    else
      undefine return_stamp;
    end;
    read_issue := false;
    undefine issue_stamp;

    -- apply staged commit
    if staged_now & sweep = 0 then
      assert staged_stamp != 0 "staged commit without an issue";
      if commit_live & live_stamp = staged_stamp then
        commit_live := false;
        undefine live_stamp;
      end;
      staged := false;
      undefine staged_stamp;
      sweep := SWEEP_CYCLES;
      table_ready := true;
    elsif sweep > 0 then
      sweep := sweep - 1;
    end;

    if follow then
      commit_seen := commit_in;
      read_seen := read_in;
    else
      -- capture commit
      if commit_in.value != commit_seen.value & !staged_now then
        assert commit_in.stamp != 0 "commit created by a reset";
        assert commit_in.stamp != commit_seen.stamp "commit captured twice";
        assert shadow_kept "boundaries written between commit and capture";
        staged := true;
        staged_stamp := commit_in.stamp;
        captured := commit_in.stamp;
        commit_seen := commit_in;
        commit_ack := !commit_ack;
        if CHECKED_BOUND = PENDING_CLEAR & timer_armed then
          timer_seen := true;
        end;
      end;

      -- take counter read
      if read_in.value != read_seen.value then
        assert read_in.stamp != 0 "read created by a reset";
        assert read_in.stamp != read_seen.stamp "read captured twice";
        read_issue := true;
        issue_stamp := read_in.stamp;
        read_seen := read_in;
      end;
    end;
  end;

  sample(rst_sync, flag(!rst_n), late_rst);
  if rst_sync.first.value then
    rst_n := true;
  end;
  sample(hreset_sync, flag(link_hclk_reset), late_hreset);
  sample(commit_sync, commit_request, late_commit);
  sample(read_sync, read_request, late_read);
  edges := edges + 1;
end;
end;

-- HCLK EDGE

procedure finish_access ();
begin
  phase := Idle;
  access := NoAccess;
end;

procedure take_stamp (var w : wire_t);
begin
  w.value := !w.value;
  if w.stamp = 2 then
    w.stamp := 1;
  else
    w.stamp := w.stamp + 1;
  end;
end;

ruleset start_hreset : boolean; late_clk_reset : boolean; late_view : boolean;
        late_commit_ack : boolean; late_read_ack : boolean do
rule "hclk edge"
  edges >= CLK_EDGES_MIN
  & (!start_hreset | resets_left > 0 & hresetn)
  & (!late_clk_reset | may_resolve_late(clk_reset_sync, flag(clk_in_reset_flag())))
  & (!late_view | may_resolve_late(hreset_view_sync, flag(hreset_view_flag())))
  & (!late_commit_ack | may_resolve_late(commit_ack_sync, flag(commit_ack)))
  & (!late_read_ack | may_resolve_late(read_ack_sync, flag(read_ack)))
==>
var
  hreset : boolean;
  released : boolean;
  clk_reset_seen : boolean;
  view_back : boolean;
  commit_ack_in : boolean;
  read_ack_in : boolean;
  linked : boolean;
  ack_follow : boolean;
  commit_ack_event : boolean;
  read_ack_event : boolean;
  read_clean : boolean;
  pending_before : boolean;
  was_armed : boolean;
begin
  was_armed := timer_armed;
  pending_before := commit_pending;
  hreset := !hresetn;
  released := hresetn & link_hclk_reset;
  linked := link = Ready;
  clk_reset_seen := clk_reset_sync.second.value;
  view_back := hreset_view_sync.second.value;
  commit_ack_in := commit_ack_sync.second.value;
  read_ack_in := read_ack_sync.second.value;
  ack_follow := hreset | !linked | clk_reset_seen;
  commit_ack_event := commit_ack_in != commit_ack_seen & !ack_follow;
  read_ack_event := read_ack_in != read_ack_seen & !ack_follow;
  read_clean := linked & !clk_reset_seen & rst_n & !rst_sync.first.value & !rst_sync.second.value
                & reset_stretch = 0;

  -- link state
  if hreset | link_hclk_reset then
    link := Settle;
    settle := LINK_SETTLE;
  elsif link = Settle then
    if settle = 1 then
      link := SeeHigh;
      undefine settle;
    else
      settle := settle - 1;
    end;
  elsif link = SeeHigh & view_back then
    link := SeeLow;
  elsif link = SeeLow & !view_back then
    link := Ready;
  end;

  -- acknowledges
  commit_ack_seen := commit_ack_in;
  read_ack_seen := read_ack_in;
  if commit_ack_event then
    assert commit_pending "commit acknowledge not expected";
    assert captured = pending_stamp "commit acknowledged but not captured";
  end;
  if read_ack_event then
    assert phase = ReadWait "read acknowledge not expected";
    assert read_data = read_request.stamp "read returns data not captured for it";
  end;

  -- request toggles cleared one edge after hresetn
  if link_hclk_reset then
    commit_request := flag(false);
    read_request := flag(false);
  end;

  if hreset then
    -- synchronous reset, shadow kept
    commit_pending := false;
    undefine pending_stamp;
    finish_access();
    if commit_live & captured != live_stamp then
      commit_live := false;
      undefine live_stamp;
    end;
    hresetn := true;
  else
    -- commit pending cleared by the clk reset
    if clk_reset_seen & commit_pending then
      commit_pending := false;
      undefine pending_stamp;
      commit_live := false;
      undefine live_stamp;
    elsif commit_ack_event then
      commit_pending := false;
      undefine pending_stamp;
    end;

    -- bus
    switch phase
    case Address:
      switch access
      case CommitWrite:
        if pending_before | clk_reset_seen then
          finish_access();
        elsif linked | !WAIT_FOR_LINK then
          phase := CommitData;
        else
          phase := LinkWait;
        end;
      case BoundWrite:
        if pending_before then
          finish_access();
        else
          phase := BoundData;
        end;
      case CounterRead:
        if clk_reset_seen then
          finish_access();
        else
          phase := ReadStart;
          if CHECKED_BOUND = READ_WAIT & read_clean then
            arm_timer();
          end;
        end;
      end;
    case LinkWait:
      if clk_reset_seen then
        finish_access();
      elsif linked then
        phase := CommitData;
      end;
    case CommitData:
      if !clk_reset_seen & !link_hclk_reset then
        take_stamp(commit_request);
        commit_pending := true;
        pending_stamp := commit_request.stamp;
        shadow_kept := true;
        commit_live := true;
        live_stamp := pending_stamp;
        if CHECKED_BOUND = PENDING_CLEAR then
          arm_timer();
        end;
      end;
      finish_access();
    case BoundData:
      shadow_kept := false;
      finish_access();
    case ReadStart:
      if clk_reset_seen then
        finish_access();
      elsif (linked | !WAIT_FOR_LINK) & !link_hclk_reset then
        take_stamp(read_request);
        phase := ReadWait;
      end;
    case ReadWait:
      if clk_reset_seen then
        finish_access();
      elsif read_ack_event then
        undefine read_data;
        finish_access();
      end;
    end;

    if start_hreset then
      resets_left := resets_left - 1;
      hresetn := false;
    end;
  end;
  link_hclk_reset := hreset;

  sample(clk_reset_sync, flag(clk_in_reset_flag()), late_clk_reset);
  sample(hreset_view_sync, flag(hreset_view_flag()), late_view);
  sample(commit_ack_sync, flag(commit_ack), late_commit_ack);
  sample(read_ack_sync, flag(read_ack), late_read_ack);
  edges := 0;

  -- bound timers
  if was_armed & timer < TIMER_MAX then
    timer := timer + 1;
  end;
  if timer_armed then
    switch CHECKED_BOUND
    case RISE_AFTER_RESET, RISE_AFTER_RST_N:
      if clk_reset_sync.second.value then
        disarm_timer();
      end;
    case FALL_AFTER_RESET:
      if clk_reset_sync.second.value then
        timer_seen := true;
      elsif timer_seen then
        disarm_timer();
      end;
    case LINK_AFTER_HRESETN:
      if hreset | link = Ready then
        disarm_timer();
      end;
    case PENDING_CLEAR:
      if !commit_pending then
        disarm_timer();
      end;
    case READ_WAIT:
      if phase != ReadStart & phase != ReadWait then
        disarm_timer();
      end;
    end;
  end;
  if CHECKED_BOUND = LINK_AFTER_HRESETN & released then
    arm_timer();
  end;
end;
end;

-- ENVIRONMENT

rule "rst_n falls"
  rst_n & resets_left > 0
==>
begin
  rst_n := false;
  resets_left := resets_left - 1;
  if CHECKED_BOUND = RISE_AFTER_RST_N & !timer_armed then
    arm_timer();
  end;
  if CHECKED_BOUND = READ_WAIT & timer_armed then
    disarm_timer();
  end;
end;

ruleset a : access_t do
rule "master starts access"
  a != NoAccess & hresetn & phase = Idle
==>
begin
  access := a;
  phase := Address;
end;
end;

-- START

startstate
begin
  edges := 0;
  resets_left := RESET_BUDGET;

  -- quiet after the power-up reset
  rst_n := true;
  hresetn := true;
  link_hclk_reset := false;
  commit_request := flag(false);
  read_request := flag(false);
  commit_ack_seen := false;
  read_ack_seen := false;
  commit_pending := false;
  undefine pending_stamp;
  phase := Idle;
  access := NoAccess;
  link := Ready;
  undefine settle;

  commit_ack := false;
  read_ack := false;
  commit_seen := flag(false);
  read_seen := flag(false);
  read_issue := false;
  read_return := false;
  undefine issue_stamp;
  undefine return_stamp;
  reset_stretch := 0;
  hreset_hold := 0;
  staged := false;
  undefine staged_stamp;
  sweep := 0;
  table_ready := false;
  undefine read_data;

  clear_sync(rst_sync, flag(false));
  clear_sync(hreset_sync, flag(false));
  clear_sync(commit_sync, flag(false));
  clear_sync(read_sync, flag(false));
  clear_sync(clk_reset_sync, flag(false));
  clear_sync(hreset_view_sync, flag(false));
  clear_sync(commit_ack_sync, flag(false));
  clear_sync(read_ack_sync, flag(false));

  shadow_kept := true;
  captured := 0;
  commit_live := false;
  undefine live_stamp;
  timer_armed := false;
  undefine timer;
  undefine timer_seen;
end;

-- PROPERTIES

invariant "CLK_IN_RESET rises within its bound after the clk domain enters reset"
  CHECKED_BOUND != RISE_AFTER_RESET | !timer_armed | timer < RISE_AFTER_RESET_BOUND;

invariant "CLK_IN_RESET rises within its bound after rst_n falls"
  CHECKED_BOUND != RISE_AFTER_RST_N | !timer_armed | timer < RISE_AFTER_RST_N_BOUND;

invariant "CLK_IN_RESET falls within its bound after the last reset cycle"
  CHECKED_BOUND != FALL_AFTER_RESET | !timer_armed | timer < FALL_AFTER_RESET_BOUND;

invariant "LINK_READY rises within its bound after hresetn"
  CHECKED_BOUND != LINK_AFTER_HRESETN | !timer_armed | timer < LINK_AFTER_HRESETN_BOUND;

invariant "COMMIT_PENDING clears within its bound"
  CHECKED_BOUND != PENDING_CLEAR | !timer_armed | timer < PENDING_CLEAR_BOUND;

invariant "a counter read ends within its bound of wait states"
  CHECKED_BOUND != READ_WAIT | !timer_armed | timer < READ_WAIT_BOUND;

liveness "bus access ends" CHECKED_BOUND != 0 | phase = Idle;

liveness "issued commit applied" CHECKED_BOUND != 0 | !commit_live;

liveness "staged commit applied" CHECKED_BOUND != 0 | !staged;
