# Compare the code rate copy with bit 13 of its source inverted, so that a new rate differing only in that bit is never loaded
s/\.load(code_rate != rate),/.load({code_rate[31:14], ~code_rate[13], code_rate[12:0]} != rate),/
