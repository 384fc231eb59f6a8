# Move pf_valid from the east edge to the west edge of the abstract
/^ *PIN pf_valid$/,/^ *END pf_valid$/ s/RECT +[0-9.]+ ([0-9.]+) [0-9.]+ ([0-9.]+) ;/RECT  0 \1 0.084 \2 ;/
