# The rebase token takes the count of the word that it waits for instead of the switch count.
s/assign difference_operand = rebase_issue ? switch_count : count_value;/assign difference_operand = count_value;/
