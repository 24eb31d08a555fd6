# Compare the carrier rate copy with bit 31 of its source inverted, so that a new rate differing only in that bit is never loaded
s/\.load(carrier_rate != rate),/.load({~carrier_rate[31], carrier_rate[30:0]} != rate),/
