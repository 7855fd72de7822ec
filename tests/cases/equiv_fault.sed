# the inverter that drives evt_ready becomes a buffer
/^  INVx[0-9]*_ASAP7_75t_[A-Z]* [^ ]* ($/{
N
s/^  INVx[0-9]*_\(ASAP7_75t_[A-Z]*\)\( [^ ]* (\n    \.Y(evt_ready),\)$/  BUFx2_\1\2/
}
