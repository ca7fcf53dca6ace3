#!/bin/sh
# Stands in for OpenROAD in flow/eco.sh, to see the ECO's fallbacks run on a copy of a routed build
# folder: the session that routes a round's changed nets stops at once, as a router error other
# than DRT-1231 would stop it, and every other session runs OpenROAD as given.
if [ "${ECO_ROUTE:-}" = changed ]; then
  echo "eco route stand-in: round ${ECO_ROUND:-?}, the changed-net route stops here"
  exit 1
fi
exec "$@"
