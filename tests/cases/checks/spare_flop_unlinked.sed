/^ SDFHx[0-9]_ASAP7_75t_[A-Z]+ spare_flop_1_1 /,/;/ s/\.SI\([^)]*\)/.SI(1'b0)/
