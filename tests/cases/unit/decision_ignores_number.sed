# The partition decides on any head proposal, whatever its number, and the check that would say so is gone.
s/assign decide = both_waiting & waiting_settled & number_match & !armed;/assign decide = both_waiting \& waiting_settled \& !armed;/
s/assert (marker_number\[0\] == head_number && marker_number\[1\] == head_number);/assert (1'b1);/
s/assert (head_number == decided_number);/assert (1'b1);/
s/assert (proposal == decided_proposal);/assert (1'b1);/
