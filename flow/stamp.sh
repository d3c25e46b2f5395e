#!/bin/sh
# Writes the content sums of the files named (and any other words as they
# stand) to the stamp, and touches the stamp only when they change, so make
# redoes a stage for new content and never for a new date alone. The speed
# grade of the constraints counts as content.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
printf 'grade %s\n' "${GRADE:?no speed grade}"
for word in "$@"; do
  if [ -f "$word" ]; then
    sha256sum "$word"
  else
    printf '%s\n' "$word"
  fi
done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
