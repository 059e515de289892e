# clock slew
# The tree is built for 60 ps at the slow corner, so the clock pins stay within the 60 ps that
# sign-off allows at the typical corner, with room for routing.
configure_cts_characterization -max_slew 60
