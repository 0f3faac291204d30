# Cipher pipeline pins, in order from the notch's inner corner eastward along
# its south edge, then north along its west edge once the south edge is full.
# The abutting cipher pipeline lays its pins out to the same order and pitch.

set notch_pin_pitch 0.288
set notch_pin_length 0.6

# The router holds the notch as an obstruction, so a pin that ends on the
# notch edge breaks the spacing against it (0.072 um to a wide shape on M5).
# Each pin stops two M5 pitches short of the edge, and the cipher
# pipeline's wires cross the gap.
set notch_pin_setback 0.096

# nonce out, then its credit back
set notch_pin_order [list cph_nonce_valid cph_nonce_credit]
for {set bit 0} {$bit < 128} {incr bit} {
    lappend notch_pin_order "cph_nonce\[$bit\]"
}

# pad in, then its credit back
lappend notch_pin_order cph_pad_valid cph_pad_credit
for {set bit 0} {$bit < 64} {incr bit} {
    lappend notch_pin_order "cph_pad\[$bit\]"
}
