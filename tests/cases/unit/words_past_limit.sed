# Words are written past the FIFO's word limit, into the entries kept for restart markers.
s/assign write_request\[pin\] = marker_write\[pin\] | (word_valid\[pin\] & !write_words_full\[pin\]);/assign write_request[pin] = marker_write[pin] | word_valid[pin];/
