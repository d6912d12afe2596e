#!/usr/bin/env bash
# Run a command on a host view where ImageMagick resolves no font: its configuration folder and the font
# folders are hidden in a mount namespace of the command's own. Needs root, or unshare's user namespaces.
set -euo pipefail
[ $# -gt 0 ] || { echo "usage: scripts/no_fonts.sh COMMAND [ARGUMENTS]"; exit 2; }
empty=$(mktemp -d)
exec unshare -m -- bash -c '
  empty=$1; shift
  for folder in /etc/ImageMagick-6 /etc/ImageMagick-7 /usr/share/fonts /usr/local/share/fonts /etc/fonts; do
    [ -d "$folder" ] && mount --bind "$empty" "$folder"
  done
  if [ "$(convert -list font 2>/dev/null | grep -c "Font:")" != 0 ]; then
    echo "no_fonts: ImageMagick still lists fonts"; exit 1
  fi
  echo "no_fonts: ImageMagick lists no fonts"
  exec "$@"
' no_fonts "$empty" "$@"
