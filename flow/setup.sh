#!/bin/sh
# Makes the run-time copy of the ASAP7 platform that every later stage reads.
set -eu

build=$1
platform=$build/platform
withdrawn=fakeram7_2048x39

rm -rf "$platform"
mkdir -p "$build"
cp -a "$FLOW_HOME/platforms/asap7" "$platform"
chmod -R u+w "$platform"

# the 2048x39 was withdrawn from the memory release
find "$platform" -name "$withdrawn.*" -print -delete
if grep -rlq "$withdrawn" "$platform/lef" "$platform/lib" "$platform/verilog" "$platform/gds"; then
  echo "setup: $withdrawn is still named in the platform copy" >&2
  exit 1
fi

echo "setup: platform copied to $platform without $withdrawn"
