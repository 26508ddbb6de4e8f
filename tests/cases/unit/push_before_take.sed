# A push judges a full queue before the decision reported in the same cycle frees its head.
s/    extend = push & !newest_match & taken_valid\[QUEUE_DEPTH-1\];/    extend = push \& !newest_match \& entry_valid[QUEUE_DEPTH-1];/
s/    append = push & !newest_match & !taken_valid\[QUEUE_DEPTH-1\];/    append = push \& !newest_match \& !entry_valid[QUEUE_DEPTH-1];/
