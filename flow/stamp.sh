#!/bin/sh
# Content stamp of a stage: the stamp file is rewritten, and so gets a new date,
# only when the hash of its inputs and settings changes, so make reruns a stage
# on a change of content and never on a change of date alone.
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  for input in "$@"; do
    case $input in
      setting:*) echo "$input" ;;
      tree:*) find "${input#tree:}" -type f -print0 | sort -z | xargs -0 sha256sum ;;
      *) sha256sum "$input" ;;
    esac
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
