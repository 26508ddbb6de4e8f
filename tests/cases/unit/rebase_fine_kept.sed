# The rebase token keeps the fine code of the word behind it, so each pin moves to its own base.
s/difference_fine <= rebase_issue ? '0 : count_fine;/difference_fine <= count_fine;/
