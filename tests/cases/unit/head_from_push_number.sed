# An entry appended to an empty queue serves only its own number, so a marker that no start counted waits for a head that never comes.
s/        anchor_number <= anchor_number + 3'd1;/        anchor_number <= push_number;/
