# Load the link number in every idle cycle
/^          STATE_IDLE: begin$/a\            link <= slot_link;
