s/if (reset_seen && !rst) begin/if (!rst) begin/
