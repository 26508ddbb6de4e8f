# Every start that finds an entry in the anchor queue also writes its proposal into the newest
# entry, as with a single proposal register, so a restart inside a drain gives the run before
# it its own, later anchor.
array set change {
    file rtl/group_sequencer.sv
    pattern {replace = push & newest_match;}
    replacement {replace = push \& (|taken_valid);}
}
