#!/bin/sh
# Simulator hook for the scan shift check
# The scan bench runs exactly as the reset check's does.
exec sh "$(dirname "$0")/sim_xcheck.sh" "$@"
