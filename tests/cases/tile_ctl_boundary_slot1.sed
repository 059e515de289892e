# Bad input of scripts/bench_depth.sh: the east boundary read of element column 1 takes the
# pair-7 flag of the cycle after ctl_start (stage_last one stage early), where ctl_pair is a
# don't-care at the tile's ports.
s/assign read_boundary\[2\*r+1\] = stage\[r+6\] && stage_last\[r+6\];/assign read_boundary[2*r+1] = stage[r+6] \&\& stage_last[r+5];/
