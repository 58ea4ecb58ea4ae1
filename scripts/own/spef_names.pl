# the sign-off writes DIVIDER | where flat names hold slashes; the timer reads netlist names with escaped
# slashes, so every bare slash in the body is escaped and the divider set back to /
if ($body) {
  s{(?<!\\)/}{\\/}g;
} else {
  s{^\*DIVIDER \|}{*DIVIDER /};
  $body = 1 if /^\*(NAME_MAP|PORTS|D_NET)/;
}
