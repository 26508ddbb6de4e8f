# The partition sees the newest proposal instead of the queue head, as with the single anchor register before the queue.
s/  assign anchor_time = entry_proposal\[0\];/  assign anchor_time = proposal_time;/
