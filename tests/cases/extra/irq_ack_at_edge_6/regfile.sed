# Acknowledge IRQ_STATUS and IRQ_ENABLE writes at edge 6, at the edge of the level change, like other register writes
s/hold <= 3'd4;/hold <= 3'd0;/
