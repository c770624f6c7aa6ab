#!/bin/sh
# Rewrites the key file only when the content of the stage inputs changes, so that make judges a
# stage by content and not by file dates.
key=$1
shift
mkdir -p "$(dirname "$key")"
{
  printf '%s\n' "$STAGE_SETTINGS"
  for file in "$@"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
} > "$key.new" || exit 1
if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
fi
