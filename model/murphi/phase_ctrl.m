-- release rules, false for the older releases
const
  RELEASE_1_4: true;
  CONTROL_AT_END: true;

-- host may stop in the end cycle of a pass
  STOP_AT_END: true;

type
  phase_t: enum { idle, tracking, pass, stop_pending, stop_drain, replay };
  access_t: enum { no_access, control_0, control_1, start_pass, stop };

var
  phase: phase_t;
  track_enable: boolean;
  stop_mark: boolean;

-- reference state, not in the design
  pending: boolean;
  dropped: boolean;
  mark_due: boolean;
  stop_at_end: boolean;
  markers: 0..2;

function in_pass(): boolean;
begin
  return phase = pass | phase = stop_pending;
end;

startstate "reset"
begin
  phase := idle;
  track_enable := false;
  stop_mark := false;
  pending := false;
  dropped := false;
  mark_due := false;
  stop_at_end := false;
  markers := 0;
end;

-- one core cycle
ruleset access: access_t; ending: boolean; drained: boolean do
  rule "cycle"
    (!ending | in_pass() | phase = replay)
    & (!drained | phase = stop_drain)
    & (STOP_AT_END | !(ending & access = stop & in_pass()))
  ==>
  var
    write_control: boolean;
    command_start: boolean;
    command_stop: boolean;
    written: boolean;
    track_after: boolean;
    track_next: boolean;
    pass_over: boolean;
    replay_over: boolean;
    take_start: boolean;
    take_stop: boolean;
    next_phase: phase_t;
  begin
    write_control := access = control_0 | access = control_1;
    command_start := access = start_pass;
    command_stop := access = stop;
    written := access = control_1;
    if write_control then
      track_after := written;
    else
      track_after := track_enable;
    end;
    if CONTROL_AT_END then
      track_next := track_after;
    else
      track_next := track_enable;
    end;
    pass_over := ending & in_pass();
    replay_over := ending & phase = replay;

    -- design
    take_start := command_start & phase = tracking & track_enable;
    if RELEASE_1_4 then
      take_stop := (command_stop & phase = tracking & track_enable)
                 | (pass_over & (phase = stop_pending | command_stop) & track_next);
    else
      take_stop := (command_stop & phase = tracking & track_enable)
                 | (pass_over & phase = stop_pending & track_next);
    end;

    next_phase := phase;
    switch phase
      case idle:
        if write_control & written then
          next_phase := tracking;
        end;

      case tracking:
        if write_control & !written then
          next_phase := idle;
        elsif take_stop then
          next_phase := stop_drain;
        elsif take_start then
          next_phase := pass;
        end;

      case pass, stop_pending:
        if command_stop & phase = pass then
          next_phase := stop_pending;
        end;
        if RELEASE_1_4 & write_control & !written & track_enable & phase = stop_pending then
          next_phase := pass;
        end;
        if pass_over then
          if take_stop then
            next_phase := stop_drain;
          elsif track_next then
            next_phase := tracking;
          else
            next_phase := idle;
          end;
        end;

      case stop_drain:
        if drained then
          next_phase := replay;
        end;

      case replay:
        if replay_over then
          if track_next then
            next_phase := tracking;
          else
            next_phase := idle;
          end;
        end;
    end;

    -- interface, commands judged by the phase of this cycle
    mark_due := command_stop & phase = tracking & track_enable;
    stop_at_end := command_stop & pass_over;
    if in_pass() & write_control & !written & track_enable & pending then
      pending := false;
      dropped := true;
    end;
    if in_pass() & command_stop then
      pending := true;
      dropped := false;
    end;
    if pass_over then
      mark_due := pending & track_after;
      pending := false;
    end;
    if take_start then
      dropped := false;
    end;

    -- registers
    phase := next_phase;
    if write_control then
      track_enable := written;
    end;
    stop_mark := take_stop;
    if take_stop & markers < 2 then
      markers := markers + 1;
    end;
    if replay_over then
      markers := 0;
    end;
  end;
end;

invariant "stop at the end of a pass is lost"
  !(mark_due & !stop_mark & stop_at_end);

invariant "stop lost"
  !(mark_due & !stop_mark);

invariant "dropped stop revived by CONTROL"
  !(stop_mark & !mark_due & dropped);

invariant "stop marker without a stop"
  !(stop_mark & !mark_due);

invariant "one stop marker for each replay"
  (phase = stop_drain | phase = replay) ? markers = 1 : markers = 0;

invariant "PHASE and track_enable disagree"
  (phase = idle | phase = tracking) -> (phase = tracking) = track_enable;
