#!/bin/bash
set -eu
folder=$1

# a file as last committed is taken to be what the build folder was made from
committed() {
  git ls-files --error-unmatch -- "$1" > /dev/null 2>&1 && git diff --quiet HEAD -- "$1" 2> /dev/null
}

for file in $STAMPED_FILES; do
  stamp=$folder/$file.md5
  sum=$(md5sum "$file")
  if [ -f "$stamp" ] && [ "$sum" = "$(cat "$stamp")" ]; then
    continue
  fi
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp.$$"
  # a new stamp of a committed file is dated at the epoch, so that a build folder without stamps
  # is not rebuilt for the checkout's new dates; any other new stamp counts as a change
  if [ ! -f "$stamp" ] && committed "$file"; then
    touch -d @0 "$stamp.$$"
  fi
  mv "$stamp.$$" "$stamp"
done
