# The top's DEF with its last slice left out, as if only three were placed
/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $2 - 1 " ;"; next }
/^ +- u_slice3 pifo_slice / { next }
{ print }
