-- CONSTANTS

const
  CLK_EDGES_MIN : 2;                  -- clk edges per hclk period (2.7 to 2.8 real)
  CLK_EDGES_MAX : 3;
  CLK_RESET_STRETCH : 12;             -- clk cycles of CLK_IN_RESET after an rst_n pulse
  ACK_CLEAR_CYCLE : 4;                -- stretch cycle that clears the clk acknowledge toggles
  HRESET_STRETCH : 8;                 -- clk cycles of the hresetn view after its synchronizer shows high
  SWEEP_CYCLES : 2;                   -- stands for 256 or 1,024 write slots
  LINK_SETTLE : 2;                    -- hclk cycles after hresetn before the view is sampled
  RESET_BUDGET : 2;                   -- reset pulses of either kind per trace
  WAIT_FOR_LINK : true;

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
  access_t : enum { NoAccess, CommitWrite, BoundWrite, CounterRead };
  phase_t : enum { Idle, Address, Data, ReadWait };
  link_t : enum { Settle, SeeHigh, SeeLow, Ready };

-- STATE

var
  edges : edges_t;
  resets_left : 0..RESET_BUDGET;

  -- hclk side
  hresetn : boolean;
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
  reset_stretch : stretch_t;
  hreset_hold : hold_t;
  staged : boolean;
  staged_stamp : stamp_t;
  sweep : sweep_t;
  table_ready : boolean;
  read_data : stamp_t;

  -- hclk to clk
  hresetn_sync : sync_t;
  commit_sync : sync_t;
  read_sync : sync_t;

  -- clk to hclk
  clk_reset_sync : sync_t;
  hreset_view_sync : sync_t;
  commit_ack_sync : sync_t;
  read_ack_sync : sync_t;

  -- ghost
  shadow_kept : boolean;
  captured : stamp_t;
  commit_live : boolean;
  live_stamp : stamp_t;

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

function unsettled (s : sync_t; source : wire_t) : boolean;
begin
  return !s.late & s.first != source;
end;

procedure sample (var s : sync_t; source : wire_t; metastable : boolean);
begin
  s.second := s.first;
  if !metastable then
    s.first := source;
  end;
  s.late := metastable;
end;

function clk_in_reset_flag () : boolean;
begin
  return reset_stretch > 0;
end;

function hreset_view_flag () : boolean;
begin
  return hreset_hold > 0;
end;

procedure clear_sync (var s : sync_t; v : wire_t);
begin
  s.first := v;
  s.second := v;
  s.late := false;
end;

-- CLK EDGE

ruleset reset_pulse : boolean; meta_hresetn : boolean; meta_commit : boolean; meta_read : boolean do
rule "clk edge"
  edges < CLK_EDGES_MAX
  & (!reset_pulse | resets_left > 0)
  & (!meta_hresetn | unsettled(hresetn_sync, flag(hresetn)))
  & (!meta_commit | unsettled(commit_sync, commit_request))
  & (!meta_read | unsettled(read_sync, read_request))
==>
var
  hclk_low : boolean;
  follow : boolean;
  commit_in : wire_t;
  read_in : wire_t;
  stretch_now : stretch_t;
begin
  hclk_low := !hresetn_sync.second.value;
  commit_in := commit_sync.second;
  read_in := read_sync.second;
  stretch_now := reset_stretch;
  follow := reset_pulse | stretch_now > 0 | hclk_low | hreset_hold > 0;

  -- hresetn view
  if hclk_low then
    hreset_hold := HRESET_STRETCH;
  elsif hreset_hold > 0 then
    hreset_hold := hreset_hold - 1;
  end;

  if reset_pulse then
    -- synchronous reset
    resets_left := resets_left - 1;
    reset_stretch := CLK_RESET_STRETCH;
    staged := false;
    undefine staged_stamp;
    sweep := SWEEP_CYCLES;
    table_ready := false;
    commit_live := false;
    undefine live_stamp;
    commit_seen := commit_in;
    read_seen := read_in;
  else
    if stretch_now > 0 then
      reset_stretch := stretch_now - 1;
    end;

    -- acknowledge toggles cleared late in the stretch
    if stretch_now = CLK_RESET_STRETCH - ACK_CLEAR_CYCLE + 1 then
      commit_ack := false;
      read_ack := false;
    end;

    -- apply staged commit
    if staged & sweep = 0 then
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
      if commit_in.value != commit_seen.value & !staged then
        assert commit_in.stamp != 0 "commit created by a reset";
        assert commit_in.stamp != commit_seen.stamp "commit captured twice";
        assert shadow_kept "boundaries written between commit and capture";
        staged := true;
        staged_stamp := commit_in.stamp;
        captured := commit_in.stamp;
        commit_seen := commit_in;
        commit_ack := !commit_ack;
      end;

      -- capture counter read
      if read_in.value != read_seen.value then
        assert read_in.stamp != 0 "read created by a reset";
        assert read_in.stamp != read_seen.stamp "read captured twice";
        read_data := read_in.stamp;
        read_seen := read_in;
        read_ack := !read_ack;
      end;
    end;
  end;

  sample(hresetn_sync, flag(hresetn), meta_hresetn);
  sample(commit_sync, commit_request, meta_commit);
  sample(read_sync, read_request, meta_read);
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

ruleset start_hreset : boolean; meta_clk_reset : boolean; meta_view : boolean;
        meta_commit_ack : boolean; meta_read_ack : boolean do
rule "hclk edge"
  edges >= CLK_EDGES_MIN
  & (!start_hreset | resets_left > 0 & hresetn)
  & (!meta_clk_reset | unsettled(clk_reset_sync, flag(clk_in_reset_flag())))
  & (!meta_view | unsettled(hreset_view_sync, flag(hreset_view_flag())))
  & (!meta_commit_ack | unsettled(commit_ack_sync, flag(commit_ack)))
  & (!meta_read_ack | unsettled(read_ack_sync, flag(read_ack)))
==>
var
  clk_reset_seen : boolean;
  view_back : boolean;
  commit_ack_in : boolean;
  read_ack_in : boolean;
  linked : boolean;
begin
  linked := link = Ready;
  clk_reset_seen := clk_reset_sync.second.value;
  view_back := hreset_view_sync.second.value;
  commit_ack_in := commit_ack_sync.second.value;
  read_ack_in := read_ack_sync.second.value;

  if !hresetn then
    -- synchronous reset, shadow kept
    commit_request := flag(false);
    read_request := flag(false);
    commit_pending := false;
    undefine pending_stamp;
    commit_ack_seen := commit_ack_in;
    read_ack_seen := read_ack_in;
    finish_access();
    link := Settle;
    settle := LINK_SETTLE;
    if commit_live & captured != live_stamp then
      commit_live := false;
      undefine live_stamp;
    end;
    hresetn := true;
  else
    -- link state
    if link = Settle then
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
  undefine settle;
    end;

    -- acknowledges
    if clk_reset_seen | !linked then
      commit_ack_seen := commit_ack_in;
      read_ack_seen := read_ack_in;
      if commit_pending then
        commit_pending := false;
        undefine pending_stamp;
        commit_live := false;
        undefine live_stamp;
      end;
      if phase = ReadWait then
        finish_access();
      end;
    else
      if commit_ack_in != commit_ack_seen then
        assert commit_pending "commit acknowledge not expected";
        assert captured = pending_stamp "commit acknowledged but not captured";
        commit_ack_seen := commit_ack_in;
        commit_pending := false;
        undefine pending_stamp;
      end;
      if read_ack_in != read_ack_seen then
        assert phase = ReadWait "read acknowledge not expected";
        assert read_data = read_request.stamp "read returns data not captured for it";
        undefine read_data;
        read_ack_seen := read_ack_in;
        finish_access();
      end;
    end;

    -- data phase
    if phase = Data then
      switch access
      case BoundWrite:
        if !commit_pending then
          shadow_kept := false;
        end;
        finish_access();
      case CommitWrite:
        if clk_reset_seen | commit_pending then
          finish_access();
        elsif linked | !WAIT_FOR_LINK then
          take_stamp(commit_request);
          commit_pending := true;
          pending_stamp := commit_request.stamp;
          shadow_kept := true;
          commit_live := true;
          live_stamp := pending_stamp;
          finish_access();
        end;
      case CounterRead:
        if clk_reset_seen then
          finish_access();
        elsif linked | !WAIT_FOR_LINK then
          take_stamp(read_request);
          phase := ReadWait;
        end;
      end;
    elsif phase = Address then
      phase := Data;
    end;

    if start_hreset then
      resets_left := resets_left - 1;
      hresetn := false;
    end;
  end;

  sample(clk_reset_sync, flag(clk_in_reset_flag()), meta_clk_reset);
  sample(hreset_view_sync, flag(hreset_view_flag()), meta_view);
  sample(commit_ack_sync, flag(commit_ack), meta_commit_ack);
  sample(read_ack_sync, flag(read_ack), meta_read_ack);
  edges := 0;
end;
end;

-- SOFTWARE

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
  hresetn := true;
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
  reset_stretch := 0;
  hreset_hold := 0;
  staged := false;
  undefine staged_stamp;
  sweep := 0;
  table_ready := false;
  undefine read_data;

  clear_sync(hresetn_sync, flag(true));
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
end;

-- PROPERTIES

liveness "bus access ends" phase = Idle;

liveness "issued commit applied" !commit_live;

liveness "staged commit applied" !staged;
