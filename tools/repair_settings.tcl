# The router's repair settings that only this router has, sourced by flow/place.tcl before its first
# repair. They are kept in the database, so the later stages run with them too.
#
# Besides the limits of the sign-off, the router's repair buffers nets into and over hardened blocks, resets
# and the inputs of blocks against the noise of switching neighbours (RSZ-9972). No limit of the sign-off asks
# for it. The level's setting in flow/settings.tcl (noise_repair) turns it off where it costs timing.
if {!$noise_repair($level)} {
  set_signoff_parts -noise_cures 0
}
