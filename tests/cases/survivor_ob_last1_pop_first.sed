/^            if (pop)$/{
N
N
N
s/            if (pop)\n                ob_last0 <= ob_last1;\n            if (load0)\n                ob_last0 <= push_last;/            if (load0)\n                ob_last0 <= push_last;\n            if (pop)\n                ob_last0 <= ob_last1;/
}
