# Only an edge starts the rebase, so a pin without edges keeps the old base and period.
s/assign count_word = (count_kind == TOKEN_EDGE) | (count_kind == TOKEN_BOUND);/assign count_word = (count_kind == TOKEN_EDGE);/
