# A group enabled while its capture clock is stopped keeps its capture reset until the start is done, so the marker cycle comes late.
s/(capture_hold & running & !start_done)/(capture_hold \& !start_done)/
