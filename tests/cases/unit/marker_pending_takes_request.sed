# The marker logic samples the capture reset request itself, beside the register that takes it, so a disable leaves a marker with the count of the run before.
s/        if (!capture_released) begin/        if (!capture_request_n) begin/
