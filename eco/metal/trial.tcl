# The trial of a metal-only change on revision 2.0's routed database: the
# metal revision becomes 0x01, so that REVISION reads 0x0201, and a net of at
# least 300 um with a nanosecond of setup slack is driven through the nearest
# spare strong buffer. The start's timing is read before the first pin moves.
set trial_net [long_net 300 1.0]

revision_bit 0 hi

buffer_net $trial_net strong
