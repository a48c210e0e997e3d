source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree's trunk is routed on M4 to M7
# (M5: 19 ohm/um), but its leaf nets lie on M2 and M3. On run 7's routed database no one
# clock setting matched extraction at both corners (estimated hold, SS/FF: M5 +20.8/+3.9 ps,
# the platform's +13.3/-69.9 ps, M3 +26.9/-28.7 ps; extracted -46.1/-57.6 ps), so the
# trunk's layer stays here and hold is closed by the ECO on extracted parasitics.
set_wire_rc -clock -layer M5
