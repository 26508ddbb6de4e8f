# A group enabled while its capture clock is stopped keeps its capture reset until its start request, so the marker cycle comes late.
s/(capture_hold & running & !start_request)/(capture_hold \& !start_request)/
