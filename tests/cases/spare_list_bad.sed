# the spare list with the first spare that the ECO of release 1.4 took marked free,
# and a free spare of another cluster marked used
s/^\(cell spare_c32_or2_1 [^ ]* [^ ]* [^ ]*\) used /\1 free /
s/^\(cell spare_c05_inv_1 [^ ]* [^ ]* [^ ]*\) free /\1 used /
