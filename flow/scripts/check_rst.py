#!/usr/bin/env python3
# Every reStructuredText file parses without an error or warning
import io
import sys
from pathlib import Path

try:
    from docutils import nodes
    from docutils.core import publish_doctree
    from docutils.parsers.rst import Directive, directives, roles
    from docutils.readers import standalone
except ImportError as error:
    print(f"FAIL docutils can't be imported ({error})")
    print("FAIL check_rst: nothing was checked")
    sys.exit(2)

# Sphinx's roles and directives, known by name
SPHINX_ROLES = [
    "any", "command", "doc", "download", "envvar", "eq", "file", "guilabel",
    "kbd", "menuselection", "numref", "option", "program", "ref", "samp", "term",
]
LITERAL_DIRECTIVES = [
    "code-block", "highlight", "index", "literalinclude", "productionlist",
    "sourcecode", "tabularcolumns", "toctree",
]
BODY_DIRECTIVES = [
    "centered", "deprecated", "glossary", "hlist", "only", "seealso",
    "versionadded", "versionchanged",
]


class AnyOption(dict):
    def __contains__(self, name):
        return True

    def __getitem__(self, name):
        return directives.unchanged


def sphinx_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    return [nodes.literal(rawtext, text)], []


class LiteralDirective(Directive):
    optional_arguments = 1
    final_argument_whitespace = True
    option_spec = AnyOption()
    has_content = True

    def run(self):
        text = "\n".join(self.content)
        return [nodes.literal_block(text, text)] if text else []


class BodyDirective(LiteralDirective):
    def run(self):
        container = nodes.container()
        self.state.nested_parse(self.content, self.content_offset, container)
        return [container]


for name in SPHINX_ROLES:
    roles.register_local_role(name, sphinx_role)
for name in LITERAL_DIRECTIVES:
    directives.register_directive(name, LiteralDirective)
for name in BODY_DIRECTIVES:
    directives.register_directive(name, BodyDirective)


# Every message of the parse and transforms reaches the observer, whatever
# the report level, so the level is filtered here.
class Reader(standalone.Reader):
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def check(path):
    messages = []
    settings = {
        "report_level": 5,
        "halt_level": 5,
        "warning_stream": io.StringIO(),
        "syntax_highlight": "none",
        "file_insertion_enabled": True,
        "raw_enabled": False,
    }
    try:
        publish_doctree(path.read_text(encoding="utf-8"), source_path=str(path),
                        reader=Reader(messages), settings_overrides=settings)
    except Exception as error:
        return [f"FAIL {path}: docutils stopped ({type(error).__name__}: {error})"]
    faults = []
    for message in messages:
        level = message["level"]
        if level < 2:
            continue
        source = message.get("source") or str(path)
        line = message.get("line", "?")
        text = message.children[0].astext() if message.children else message.astext()
        text = " ".join(text.split())
        faults.append(f"FAIL {source}:{line}: {message['type']}: {text}")
    return faults


def main(arguments):
    if not arguments:
        print("usage: check_rst.py FILE|FOLDER..")
        return 2

    files = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            files += sorted(path.rglob("*.rst"))
        elif path.is_file():
            files.append(path)
        else:
            print(f"FAIL {argument}: no such file or folder")
            return 2
    if not files:
        print(f"FAIL check_rst: no .rst file under {' '.join(arguments)}")
        return 2

    failed = 0
    faults = 0
    for path in files:
        found = check(path)
        for line in found:
            print(line)
        failed += bool(found)
        faults += len(found)

    if faults:
        print(f"FAIL check_rst: {faults} faults in {failed} of {len(files)} files")
        return 1
    print(f"PASS check_rst: {len(files)} files parse without errors or warnings")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
