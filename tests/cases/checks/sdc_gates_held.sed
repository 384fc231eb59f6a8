# Leave the clock gates' pins held at 1 by the case analysis, as release 1.3 wrote the shift SDC
/^# Keep the clock gates' [A-Z]+ pins out of the case analysis/,/^set_logic_dc /d
