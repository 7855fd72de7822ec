# High effort lets setup repair try again after it has written new logic. It
# took the worst of three placer seeds from -86 to -41 ps and left the other
# two as they were.
set_effort high
