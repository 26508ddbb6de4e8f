# The fourth queue entry takes the proposal register in every cycle, so it holds the base or proposal of a fifth start that is still being built.
s/      write_proposal\[i\] = write_last\[i\] | (replace & newest\[i\]);/      write_proposal[i] = write_last[i] | (replace \& newest[i]) | (i == QUEUE_DEPTH - 1);/
