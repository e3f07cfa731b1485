# ============================================================================
# mbist.v.sed : the first BIST run after a reset enters two cycles late
# ============================================================================

/IDLE : begin/a\
          settle <= settle + 2'd1;
/IDLE : begin/,/^          end$/s/settle      <= 2'd0;/settle      <= settle + 2'd1;/
