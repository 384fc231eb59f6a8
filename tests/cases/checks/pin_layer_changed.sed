# Put pf_valid on M6, a pin layer that the floorplan allows, in place of M4
/^ *- pf_valid \+ NET pf_valid /,/;/ s/LAYER M4 /LAYER M6 /
