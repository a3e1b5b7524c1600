"""Text between two marker lines of a document."""

import sys


def splice(path, name, text, begin, end):
    """Put text between the begin and end marker lines of a document, or stop."""
    document = open(path).read()
    if document.count(begin) != 1 or document.count(end) != 1:
        sys.exit("%s: %s needs one %s and one %s marker" % (name, path, begin.strip(), end.strip()))
    head, rest = document.split(begin, 1)
    tail = rest.split(end, 1)[1]
    with open(path, "w") as file:
        file.write(head + begin + "\n" + text + "\n" + end + tail)
