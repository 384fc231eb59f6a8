/^ *- pf_valid \+ NET pf_valid /,/;/ s/(PLACED|FIXED) \( [0-9]+ /\1 ( 0 /
