# Applied to the final DEF. The first row is stretched to 9000 sites, which
# widens the core to 4320 um. The aspect ratio rises to about 2.9 and the
# utilization falls to 36.5%, and the outline check must fail on both.
0,/^ROW / s/ DO [0-9]* / DO 9000 /
