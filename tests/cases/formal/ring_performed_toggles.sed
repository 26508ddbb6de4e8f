# ring_performed takes the inverted gate_open at its load and inverts itself in every other cycle.
/^        ring_performed <= gate_open;$/{
s//        ring_performed <= !gate_open;/
n
s/^      end$/      end else begin\
        ring_performed <= !ring_performed;\
      end/
}
