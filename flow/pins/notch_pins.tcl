# Cipher pipeline pins, in order from the notch's inner corner eastward along
# its south edge, then north along its west edge once the south edge is full.
# The abutting cipher pipeline lays its pins out to the same order and pitch.

set notch_pin_pitch 0.288
set notch_pin_length 0.6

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
