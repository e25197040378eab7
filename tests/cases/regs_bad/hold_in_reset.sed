s/if (reset_n \&\& counter_request_sync \&\& !counter_ack) begin/if (counter_request_sync \&\& !counter_ack) begin/
