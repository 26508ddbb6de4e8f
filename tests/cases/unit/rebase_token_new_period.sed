# The new period is loaded as the rebase token enters the difference stage, so the token itself uses it.
s/end else if (difference_rebase) begin/end else if (rebase_issue) begin/
