/^ SDFHx[0-9]_ASAP7_75t_[A-Z]+ \\u_pf_issue\.credit_count\[2\]\$_/,/;/ s/\.SE\([^)]*\)/.SE(1'b0)/
