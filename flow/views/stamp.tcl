# Puts the generator's comment at the head of a written view in place of the layout tool's stamp,
# which changes with every build of the tool.
proc stamp_view {file head} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
    set channel [open $file w]
    puts -nonewline $channel "$head\n$text"
    close $channel
}
