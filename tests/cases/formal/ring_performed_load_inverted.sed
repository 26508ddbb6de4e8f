# ring_performed takes the inverted gate_open at its load and holds it, so a ring read answers the wrong status.
s/^        ring_performed <= gate_open;$/        ring_performed <= !gate_open;/
